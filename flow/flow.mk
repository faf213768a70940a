LEVELS := llc_bank llc_slice
DESIGN ?= llc_bank
CORNERS := SS TT FF

llc_bank_rtl := rtl/llc_pkg.sv rtl/llc_clock_gate.sv \
  $(sort $(wildcard rtl/llc_bank*.sv rtl/llc_secded_*.sv rtl/llc_plru*.sv rtl/llc_sram_*.sv))
llc_slice_rtl := $(sort $(wildcard rtl/*.sv))
llc_slice_blocks := llc_bank

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
GDS_FILES := $(foreach vt,L R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The views of a block come from its routed database, with its extracted
# parasitics, unless ABSTRACT_SOURCE names an earlier stage (3_place).
# A level's floorplan and placement rerun when its blocks' LEF changes, and its
# clock, route and final stages when any of their views or its clock scripts
# (flow/LEVEL/clock*.tcl, which only those stages read) change, so a top can
# be placed on a block's clock-stage views (ABSTRACT_SOURCE=4_cts) and take
# the routed block's timing from its clock stage on.
ABSTRACT_SOURCE ?= 6_final
export FLOW_HOME

# Stages rerun when the content of their inputs changes, never on dates alone,
# since every checkout lays its files anew. A stamp holds the sha256 of each
# input and is rewritten only when one of them differs.
define stamp
mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call run,LEVEL,STAGE,COMMAND): log, run time and peak memory of one tool run
define run
mkdir -p build/$(1)/logs && \
  /usr/bin/time -f "$(2) %e s %M kB" -o build/$(1)/logs/$(2).time \
  env DESIGN=$(1) $(3) > build/$(1)/logs/$(2).log 2>&1 || \
  { tail -n 30 build/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; }
endef

# The slice's setup repair is bounded at the clock stage and after global
# route, where each move updates about 111,000 timing tags (run r14). After
# global route, on global-route parasitics, repair_design had not passed
# 6,400 of 109,000 nets in 15 minutes (run r17), so the slice repairs on
# placement parasitics ahead of the global route.
llc_slice_cts_env := REPAIR_TNS=5 REPAIR_ITERATIONS=100
llc_slice_route_env := REPAIR_TNS=5 REPAIR_ITERATIONS=100 REPAIR_PARASITICS=placement

# The final stage reads the route stage's database, or the one that a
# level's final_source names. The bank's is its third ECO round's.
llc_bank_final_source := 5_4_eco
llc_slice_final_source := 5_route
llc_bank_final_env := FILL_OVER_BLOCKAGES=1

define level_rules
$(1)_setup := flow/common.tcl flow/$(1)/setup.tcl
$(1)_scripts := flow/common.tcl $$(sort $$(filter-out flow/$(1)/clock%.tcl,$$(wildcard flow/$(1)/*.tcl)))
$(1)_clock_scripts := $$(sort $$(wildcard flow/$(1)/clock*.tcl))
$(1)_sdc := $$(sort $$(wildcard constraints/$(1).*.sdc))
$(1)_views := $$(foreach block,$$($(1)_blocks),build/$$(block)/views/stamp)
$(1)_block_lefs := $$(foreach block,$$($(1)_blocks),build/$$(block)/views/lef.sha256)

build/$(1)/synth.sha256: FORCE
	@$$(call stamp,$$@,$$($(1)_rtl) flow/synth.tcl $$($(1)_setup) $$($(1)_sdc))

build/$(1)/1_synth.v: build/$(1)/synth.sha256
	@echo "$(1): synthesis"
	@$$(call run,$(1),1_synth,RTL_FILES="$$($(1)_rtl)" TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl)

build/$(1)/floorplan.sha256: build/$(1)/1_synth.v $$($(1)_views) FORCE
	@$$(call stamp,$$@,$$< $$($(1)_block_lefs) flow/stages/floorplan.tcl flow/scan.tcl $$($(1)_scripts) $$($(1)_sdc))

build/$(1)/2_floorplan.odb: build/$(1)/floorplan.sha256
	@echo "$(1): floorplan"
	@$$(call run,$(1),2_floorplan,$(OPENROAD) -exit -no_init -threads 4 flow/stages/floorplan.tcl)

build/$(1)/place.sha256: build/$(1)/2_floorplan.odb FORCE
	@$$(call stamp,$$@,$$< flow/stages/place.tcl flow/stages/scan_stitch.tcl flow/stages/detours.tcl $$($(1)_scripts) $$($(1)_sdc))

build/$(1)/3_place.odb: build/$(1)/place.sha256
	@echo "$(1): placement"
	@$$(call run,$(1),3_place,QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/stages/place.tcl)

build/$(1)/cts.sha256: build/$(1)/3_place.odb $$($(1)_views) FORCE
	@$$(call stamp,$$@,$$< $$($(1)_views) flow/stages/cts.tcl flow/stages/clock_gates.tcl flow/stages/scan_stitch.tcl flow/stages/clock_report.tcl flow/stages/detours.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc))

build/$(1)/4_cts.odb: build/$(1)/cts.sha256
	@echo "$(1): clock tree"
	@$$(call run,$(1),4_cts,$$($(1)_cts_env) $(OPENROAD) -exit -no_init -threads 4 flow/stages/cts.tcl)

build/$(1)/route.sha256: build/$(1)/4_cts.odb $$($(1)_views) FORCE
	@$$(call stamp,$$@,$$< $$($(1)_views) flow/stages/route.tcl flow/stages/detail_route.tcl flow/stages/clock_report.tcl flow/stages/detours.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc))

build/$(1)/5_route.odb: build/$(1)/route.sha256
	@echo "$(1): routing"
	@$$(call run,$(1),5_route,$$($(1)_route_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/stages/route.tcl)

# repair on the extracted parasitics of the routed wires, with only the new
# and changed nets routed again
# Extraction runs in a session of its own, since it rewrites the wires of the
# database that it reads.
build/$(1)/eco.sha256: build/$(1)/5_route.odb FORCE
	@$$(call stamp,$$@,$$< flow/stages/eco_parasitics.tcl flow/stages/eco.tcl flow/stages/eco_detail.tcl flow/stages/eco_detail_run.tcl flow/stages/clock_report.tcl flow/stages/detours.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc))

build/$(1)/5_2_eco.odb: build/$(1)/eco.sha256
	@echo "$(1): ECO on the routed database"
	@$$(call run,$(1),5_2_eco_parasitics,$(OPENROAD) -exit -no_init -threads 4 flow/stages/eco_parasitics.tcl)
	@$$(call run,$(1),5_2_eco,QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/stages/eco.tcl)

# A second round repairs on the extraction of the first round's route, whose
# new nets the first round had judged on placement estimates (run r38).
build/$(1)/eco_2.sha256: build/$(1)/5_2_eco.odb FORCE
	@$$(call stamp,$$@,$$< flow/stages/eco_parasitics.tcl flow/stages/eco.tcl flow/stages/eco_detour.py flow/stages/eco_detail.tcl flow/stages/eco_detail_run.tcl flow/stages/clock_report.tcl flow/stages/detours.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc))

build/$(1)/5_3_eco.odb: build/$(1)/eco_2.sha256
	@echo "$(1): second ECO round on the routed database"
	@$$(call run,$(1),5_3_eco_parasitics,ECO_SOURCE=5_2_eco $(OPENROAD) -exit -no_init -threads 4 flow/stages/eco_parasitics.tcl)
	@$$(call run,$(1),5_3_eco,ECO_SOURCE=5_2_eco ECO_TARGET=5_3_eco ECO_REPORT=eco_2 ECO_MARKERS=eco.drc.rpt ECO_PREVIOUS=eco.changes.rpt QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/stages/eco.tcl)

# A third round takes what the second round's route left (run r42).
build/$(1)/eco_3.sha256: build/$(1)/5_3_eco.odb FORCE
	@$$(call stamp,$$@,$$< flow/stages/eco_parasitics.tcl flow/stages/eco.tcl flow/stages/eco_detour.py flow/stages/eco_detail.tcl flow/stages/eco_detail_run.tcl flow/stages/clock_report.tcl flow/stages/detours.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc))

build/$(1)/5_4_eco.odb: build/$(1)/eco_3.sha256
	@echo "$(1): third ECO round on the routed database"
	@$$(call run,$(1),5_4_eco_parasitics,ECO_SOURCE=5_3_eco $(OPENROAD) -exit -no_init -threads 4 flow/stages/eco_parasitics.tcl)
	@$$(call run,$(1),5_4_eco,ECO_SOURCE=5_3_eco ECO_TARGET=5_4_eco ECO_REPORT=eco_3 ECO_MARKERS=eco_2.drc.rpt ECO_PREVIOUS=eco_2.changes.rpt QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/stages/eco.tcl)

build/$(1)/final.sha256: build/$(1)/$$($(1)_final_source).odb $$($(1)_views) FORCE
	@$$(call stamp,$$@,$$< $$($(1)_views) flow/stages/final.tcl flow/stages/clock_report.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc))

build/$(1)/6_final.odb: build/$(1)/final.sha256
	@echo "$(1): fill, extraction and final timing"
	@$$(call run,$(1),6_final,$$($(1)_final_env) FINAL_SOURCE=$$($(1)_final_source) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/stages/final.tcl)

# The fakeram macros ship no layout, so their cells stay empty in the stream.
# A hardened block's cells come from its own stream.
build/$(1)/6_final.gds: build/$(1)/6_final.odb $$(foreach block,$$($(1)_blocks),build/$$(block)/6_final.gds)
	@echo "$(1): stream-out"
	@$$(call run,$(1),6_gds,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=build/$(1)/6_final.def -rd in_files="$(GDS_FILES) $$(foreach block,$$($(1)_blocks),build/$$(block)/6_final.gds)" -rd seal_file= \
	  -rd out_file=build/$(1)/6_final.gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

build/$(1)/abstract.sha256: build/$(1)/$(ABSTRACT_SOURCE).odb FORCE
	@$$(call stamp,$$@,$$< flow/stages/abstract.tcl flow/stages/clock_report.tcl $$($(1)_setup) $$($(1)_clock_scripts) $$($(1)_sdc))

build/$(1)/views/stamp: build/$(1)/abstract.sha256
	@echo "$(1): abstract"
	@$$(foreach corner,$(CORNERS),$$(call run,$(1),4_abstract_$$(corner),CORNER=$$(corner) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) -exit -no_init -threads 4 flow/stages/abstract.tcl) && ) true
	@cd build/$(1)/views && sha256sum $(1).lef > lef.sha256 && sha256sum $(1).lef $$(foreach corner,$(CORNERS),$(1)_$$(corner).lib $(1)_$$(corner).insertion) > stamp

build/$(1)/views/lef.sha256: build/$(1)/views/stamp ;

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-cts: build/$(1)/4_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_2_eco.odb
$(1)-eco-2: build/$(1)/5_3_eco.odb
$(1)-eco-3: build/$(1)/5_4_eco.odb
$(1)-final: build/$(1)/6_final.gds
$(1)-abstract: build/$(1)/views/stamp
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-eco-2 $(1)-eco-3 $(1)-final $(1)-abstract
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth floorplan place cts route eco final abstract: %: $(DESIGN)-%
.PHONY: synth floorplan place cts route eco final abstract FORCE
FORCE:

.DELETE_ON_ERROR:

# B0 revision
# Each level's ECO reads its routed A0 database and writes into build/b0,
# so that A0 and its sign-off stay as they are. The slice's ECO reads the
# bank's B0 views, and its stream takes the bank's B0 GDS.
# The slice's setup repair is bounded as at its A0 stages.
llc_slice_b0_env := REPAIR_TNS=5 REPAIR_ITERATIONS=100
B0_GDS_FILES := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define b0_run
mkdir -p build/b0/$(1)/logs && \
  /usr/bin/time -f "$(2) %e s %M kB" -o build/b0/$(1)/logs/$(2).time \
  env DESIGN=$(1) $(3) > build/b0/$(1)/logs/$(2).log 2>&1 || \
  { tail -n 30 build/b0/$(1)/logs/$(2).log; echo "$(1) B0 $(2) failed, see build/b0/$(1)/logs/$(2).log"; exit 1; }
endef

define b0_rules
$(1)_b0_views := $$(foreach block,$$($(1)_blocks),build/b0/$$(block)/views/stamp)

build/b0/$(1)/eco.sha256: build/$(1)/6_final.odb $$($(1)_b0_views) FORCE
	@$$(call stamp,$$@,build/$(1)/6_final.odb build/$(1)/6_final.spef $$($(1)_b0_views) flow/b0/eco.tcl flow/b0/common.tcl flow/stages/clock_report.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc) constraints/$(1)_b0.sdc)

build/b0/$(1)/6_1_eco_grt.odb: build/b0/$(1)/eco.sha256
	@echo "$(1) B0: ECO on the A0 database"
	@$$(call b0_run,$(1),6_eco,$$($(1)_b0_env) $(OPENROAD) -exit -no_init -threads 4 flow/b0/eco.tcl)

build/b0/$(1)/route.sha256: build/b0/$(1)/6_1_eco_grt.odb FORCE
	@$$(call stamp,$$@,$$< flow/b0/eco_route.tcl flow/stages/eco_detail.tcl flow/stages/eco_detail_run.tcl flow/b0/common.tcl flow/stages/clock_report.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc) constraints/$(1)_b0.sdc)

build/b0/$(1)/6_2_final.odb: build/b0/$(1)/route.sha256
	@echo "$(1) B0: detailed route, fill, extraction and timing"
	@$$(call b0_run,$(1),6_eco_route,ROUTE_INPUT=6_1_eco_grt ROUTE_OUTPUT=6_2_eco_route ROUTE_FINAL=6_2_final ROUTE_REPORT=eco_route \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/b0/eco_route.tcl)

# A second round repairs on the first round's extraction, since the first
# round judged its new nets on placement estimates (run r40).
build/b0/$(1)/eco_2.sha256: build/b0/$(1)/6_2_final.odb FORCE
	@$$(call stamp,$$@,$$< build/b0/$(1)/6_2_final.spef $$($(1)_b0_views) flow/b0/eco.tcl flow/b0/common.tcl flow/stages/clock_report.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc) constraints/$(1)_b0.sdc)

build/b0/$(1)/6_3_eco_grt.odb: build/b0/$(1)/eco_2.sha256
	@echo "$(1) B0: second ECO round"
	@$$(call b0_run,$(1),6_eco_2,ECO_SOURCE=build/b0/$(1)/6_2_final ECO_TARGET=6_3_eco_grt ECO_REPORT=eco_2 ECO_MARKERS=eco_route.drc.rpt \
	  $$($(1)_b0_env) $(OPENROAD) -exit -no_init -threads 4 flow/b0/eco.tcl)

build/b0/$(1)/route_2.sha256: build/b0/$(1)/6_3_eco_grt.odb FORCE
	@$$(call stamp,$$@,$$< flow/b0/eco_route.tcl flow/stages/eco_detail.tcl flow/stages/eco_detail_run.tcl flow/b0/common.tcl flow/stages/clock_report.tcl $$($(1)_scripts) $$($(1)_clock_scripts) $$($(1)_sdc) constraints/$(1)_b0.sdc)

build/b0/$(1)/6_final.odb: build/b0/$(1)/route_2.sha256
	@echo "$(1) B0: second round's detailed route, fill, extraction and timing"
	@$$(call b0_run,$(1),6_eco_route_2,ROUTE_INPUT=6_3_eco_grt ROUTE_OUTPUT=6_4_eco_route ROUTE_FINAL=6_final ROUTE_REPORT=eco_route_2 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/b0/eco_route.tcl)

build/b0/$(1)/6_final.gds: build/b0/$(1)/6_final.odb $$(foreach block,$$($(1)_blocks),build/b0/$$(block)/6_final.gds)
	@echo "$(1) B0: stream-out"
	@$$(call b0_run,$(1),6_gds,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=build/b0/$(1)/6_final.def -rd in_files="$(B0_GDS_FILES) $$(foreach block,$$($(1)_blocks),build/b0/$$(block)/6_final.gds)" -rd seal_file= \
	  -rd out_file=build/b0/$(1)/6_final.gds -rd tech_file=build/b0/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

build/b0/$(1)/abstract.sha256: build/b0/$(1)/6_final.odb FORCE
	@$$(call stamp,$$@,$$< flow/b0/abstract.tcl flow/b0/common.tcl flow/stages/clock_report.tcl $$($(1)_setup) $$($(1)_clock_scripts) $$($(1)_sdc) constraints/$(1)_b0.sdc)

build/b0/$(1)/views/stamp: build/b0/$(1)/abstract.sha256
	@echo "$(1) B0: abstract"
	@$$(foreach corner,$(CORNERS),$$(call b0_run,$(1),6_abstract_$$(corner),CORNER=$$(corner) $(OPENROAD) -exit -no_init -threads 4 flow/b0/abstract.tcl) && ) true
	@cd build/b0/$(1)/views && sha256sum $(1).lef $$(foreach corner,$(CORNERS),$(1)_$$(corner).lib $(1)_$$(corner).insertion) > stamp

$(1)-b0: build/b0/$(1)/6_final.gds
$(1)-b0-abstract: build/b0/$(1)/views/stamp
.PHONY: $(1)-b0 $(1)-b0-abstract
endef

$(foreach level,$(LEVELS),$(eval $(call b0_rules,$(level))))
