SIGNOFF_JOBS ?= 8
MODES := func scan_shift

.PHONY: all bench bench-bank signoff signoff-bank signoff-slice signoff-slice-nodrc signoff-bank-b0 signoff-slice-b0 clock-transition clock-transition-bad hold-buffers b0-constraints handoff early-bank early-slice model floorplan-check xprop slvt-share scan-shift flat-timing netlist ci ci-checks pictures clean

all: bench

include flow/flow.mk

# function checks on the RTL and bench
bench:
	signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/llc_slice.bench

bench-bank:
	signoff run signoff/llc_bank.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/llc_bank.bench

# whole sign-off of the routed bank
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, which
# later runs are held to.
signoff-bank: build/llc_bank/6_final.gds
	signoff run signoff/llc_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/llc_bank

# whole sign-off of the routed slice with its routed banks
signoff-slice: build/llc_slice/6_final.gds
	signoff run signoff/llc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/llc_slice

# B0 sign-off of each level on its ECO's database
signoff-bank-b0: build/b0/llc_bank/6_final.gds
	signoff run signoff/llc_bank_b0.toml -j $(SIGNOFF_JOBS) --out build/signoff/llc_bank_b0

signoff-slice-b0: build/b0/llc_slice/6_final.gds
	signoff run signoff/llc_slice_b0.toml -j $(SIGNOFF_JOBS) --out build/signoff/llc_slice_b0

# whole sign-off of the routed slice without its DRC decks, which take most of
# a slice run (3.5 of 5.4 hours in run r20); such a run is no sign-off
SLICE_GROUPS := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults
signoff-slice-nodrc: build/llc_slice/6_final.gds
	signoff run signoff/llc_slice.toml --only $(SLICE_GROUPS) -j $(SIGNOFF_JOBS) --out build/signoff/llc_slice

# both levels from the RTL to GDS and through their B0 ECOs, the command at
# both levels and revisions, and the own checks
# The bank's sign-off runs beside the slice's flow, which needs only the
# bank's views, and the slice's A0 run leaves its DRC decks out until the rest
# passes (SLICE_SIGNOFF=signoff-slice runs them). A part that fails does not
# stop the rest, so that every miss is reported. Each part's time goes to
# build/signoff.times.
SLICE_SIGNOFF ?= signoff-slice-nodrc
signoff:
	@mkdir -p build; : > build/signoff.times; start=$$(date +%s); status=0; \
	part() { begin=$$(date +%s); $(MAKE) "$$@" || status=1; \
	  echo "$$* $$(( $$(date +%s) - begin )) s" >> build/signoff.times; }; \
	part llc_bank-final llc_bank-abstract; \
	part -j 2 signoff-bank llc_slice-final; \
	part -j 2 $(SLICE_SIGNOFF) signoff-bank-b0; \
	part signoff-slice-b0; \
	part -k slvt-share scan-shift flat-timing xprop clock-transition; \
	part -k slvt-share hold-buffers b0-constraints clock-transition SLVT_BUILD=build/b0 CLOCK_BUILD=build/b0; \
	echo "signoff: $$(( $$(date +%s) - start )) s, status $$status" | tee -a build/signoff.times; \
	exit $$status

# constraints and taps before routing
early-bank: build/llc_bank/3_place.odb
	signoff run signoff/llc_bank.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/llc_bank.early

early-slice: build/llc_slice/1_synth.v
	signoff run signoff/llc_slice.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/llc_slice.early

# floorplan and scan targets of both levels, then the bad case that the check must reject
floorplan-check: build/llc_bank/3_place.odb build/llc_slice/2_floorplan.odb
	SLICE_STAGE=floorplan SLICE_DB=build/llc_slice/2_floorplan.odb openroad -no_init -exit scripts/check_floorplan.tcl
	bash tests/cases/floorplan_bad/run.sh

# four-state run of the slice from reset, then the bad case that it must reject
xprop:
	@status=0; \
	bash scripts/xprop.sh || status=1; \
	bash tests/cases/xprop_bad/run.sh || status=1; \
	exit $$status

# SLVT share of each level, from its final database by default (SLVT_FROM=3_place.odb
# or 1_synth.v for an earlier stage, SLVT_BUILD=build/b0 for B0), then the bad
# case that it must reject
SLVT_FROM ?= 6_final.odb
SLVT_BUILD ?= build
slvt-share:
	@status=0; for level in $(LEVELS); do \
	  mkdir -p $(SLVT_BUILD)/$$level; \
	  LEVEL=$$level INPUT=$(SLVT_BUILD)/$$level/$(SLVT_FROM) BLOCK_LEFS=$(SLVT_BUILD)/llc_bank/views/llc_bank.lef \
	    openroad -no_init -exit scripts/slvt_share.tcl > $(SLVT_BUILD)/$$level/slvt_share.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) slvt" $(SLVT_BUILD)/$$level/slvt_share.log || \
	    { echo "FAIL slvt: $$level: no verdict, see $(SLVT_BUILD)/$$level/slvt_share.log"; status=1; }; \
	done; \
	bash tests/cases/slvt_bad/run.sh || status=1; \
	exit $$status

# transition of every clock-path pin of each level's final database against
# the constraints' clock-path limit, in both modes at every corner (each corner
# in a session of its own), then the bad case that the check must reject.
# Sign-off's electrical group judges clock pins against the design's limit
# only. CLOCK_BUILD=build/b0 checks B0 with its constraints, and
# CLOCK_LEVELS=llc_bank one level.
CLOCK_BUILD ?= build
CLOCK_LEVELS ?= $(LEVELS)
clock-transition:
	@status=0; for level in $(CLOCK_LEVELS); do for mode in $(MODES); do for corner in $(CORNERS); do \
	  views=; [ $$level = llc_slice ] && views=$(CLOCK_BUILD)/llc_bank/views/llc_bank; \
	  b0=; [ $(CLOCK_BUILD) = build/b0 ] && b0=constraints/$${level}_b0.sdc; \
	  log=$(CLOCK_BUILD)/$$level/clock_transition.$$mode.$$corner.log; mkdir -p $(CLOCK_BUILD)/$$level; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner INPUT=$(CLOCK_BUILD)/$$level/6_final.odb SPEF=$(CLOCK_BUILD)/$$level/6_final.spef \
	    BLOCK_VIEWS=$$views SDC_FILES="constraints/$$level.$$mode.sdc constraints/$$level.ports.sdc $$b0" \
	    openroad -no_init -exit scripts/clock_transition.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) clock_transition" $$log || \
	    { echo "FAIL clock_transition: $$level $$mode $$corner: no verdict, see $$log"; status=1; }; \
	done; done; done; \
	bash tests/cases/clock_transition_bad/run.sh || status=1; \
	exit $$status

clock-transition-bad:
	bash tests/cases/clock_transition_bad/run.sh

# hold buffers of each level's B0 database against 10% of its cell area,
# then the bad case that the count must reject
hold-buffers:
	@status=0; for level in $(LEVELS); do \
	  mkdir -p build/b0/$$level; \
	  LEVEL=$$level INPUT=build/b0/$$level/6_final.odb \
	    openroad -no_init -exit scripts/hold_buffers.tcl > build/b0/$$level/hold_buffers.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) hold_buffers" build/b0/$$level/hold_buffers.log || \
	    { echo "FAIL hold_buffers: $$level: no verdict, see build/b0/$$level/hold_buffers.log"; status=1; }; \
	done; \
	bash tests/cases/hold_buffers_bad/run.sh || status=1; \
	exit $$status

# B0 hold uncertainty and transition limit of each level's B0 constraints in
# both modes, on the level's B0 netlist, then the bad case that the check
# must reject. Sign-off's own sdc check holds them only to the A0 figures.
b0-constraints:
	@status=0; for level in $(LEVELS); do for mode in $(MODES); do \
	  views=; [ $$level = llc_slice ] && views=build/b0/llc_bank/views/llc_bank; \
	  LEVEL=$$level MODE=$$mode INPUT=build/b0/$$level/6_final.v BLOCK_VIEWS=$$views \
	    SDC_FILES="constraints/$$level.$$mode.sdc constraints/$$level.ports.sdc constraints/$${level}_b0.sdc" \
	    openroad -no_init -exit scripts/b0_constraints.tcl > build/b0/$$level.$$mode.constraints.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) b0_constraints" build/b0/$$level.$$mode.constraints.log || \
	    { echo "FAIL b0_constraints: $$level $$mode: no verdict, see build/b0/$$level.$$mode.constraints.log"; status=1; }; \
	done; done; \
	bash tests/cases/b0_constraints_bad/run.sh || status=1; \
	exit $$status

# hand-off views of each level and revision under build/handoff: GDS, LEF,
# Liberty and insertion delay at each corner, netlist, SPEF at each corner
# and the SDC of each mode. ASAP7 has one set of extraction rules, so the
# SPEF of every corner is the same extraction.
define handoff_rules
handoff-$(1)-$(2): $(3)/6_final.gds $(3)/views/stamp
	@rm -rf build/handoff/$(1)/$(2) && mkdir -p build/handoff/$(1)/$(2)
	cp $(3)/6_final.gds build/handoff/$(1)/$(2)/$(2).gds
	cp $(3)/6_final.v build/handoff/$(1)/$(2)/$(2).v
	cp $(3)/views/$(2).lef build/handoff/$(1)/$(2)/$(2).lef
	@for corner in $(CORNERS); do \
	  cp $(3)/views/$(2)_$$$$corner.lib $(3)/views/$(2)_$$$$corner.insertion build/handoff/$(1)/$(2)/ && \
	  cp $(3)/6_final.spef build/handoff/$(1)/$(2)/$(2)_$$$$corner.spef || exit 1; \
	done
	@for mode in $(MODES); do \
	  cat constraints/$(2).$$$$mode.sdc constraints/$(2).ports.sdc $(4) > build/handoff/$(1)/$(2)/$(2).$$$$mode.sdc || exit 1; \
	done
	@echo "handoff: $(1) $(2) in build/handoff/$(1)/$(2)"
.PHONY: handoff-$(1)-$(2)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,a0,$(level),build/$(level),)))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,b0,$(level),build/b0/$(level),constraints/$(level)_b0.sdc)))

handoff: $(foreach revision,a0 b0,$(foreach level,$(LEVELS),handoff-$(revision)-$(level)))

# netlist of a level's database from an earlier stage, written as the final
# stage writes it, so that the scan shift and SLVT checks can run before
# routing (make netlist NETLIST_DB=build/llc_bank/4_cts.odb)
netlist:
	@[ -n "$(NETLIST_DB)" ] || { echo "FAIL netlist: NETLIST_DB is not set"; exit 1; }
	INPUT=$(NETLIST_DB) OUTPUT=$(basename $(NETLIST_DB)).v openroad -no_init -exit scripts/write_netlist.tcl

# scan shift through every chain of each level's final netlist, the slice with
# its banks, then the hand-written case with a broken chain and the same case
# with scan_out sampled once while scan_enable is low. Bank k passes the
# slice's scan_in[4k+3:4k] through its own four chains.
SCAN_BANK_NETLIST ?= build/signoff/llc_bank/layout/final.v
SCAN_SLICE_NETLIST ?= build/signoff/llc_slice/layout/final.v
scan-shift:
	@status=0; \
	for level in $(LEVELS); do \
	  [ -f build/$$level/scan_chains.tsv ] && awk -F '\t' 'NR > 1 { order[$$1] = order[$$1] " " $$3 } \
	    END { for (c in order) print "scan_in[" c "]" order[c] " scan_out[" c "]" }' \
	    build/$$level/scan_chains.tsv | sort -t '[' -k2 -n > build/$$level/scan_chains.txt; \
	done; \
	for bank in 0 1 2 3 4 5 6 7; do \
	  [ -f build/llc_bank/scan_chains.tsv ] && awk -F '\t' -v bank=$$bank 'NR > 1 { order[$$1] = order[$$1] " u_bank" bank "/" $$3 } \
	    END { for (c in order) print "scan_in[" 4 * bank + c "]" order[c] " scan_out[" 4 * bank + c "]" }' \
	    build/llc_bank/scan_chains.tsv >> build/llc_slice/scan_chains.txt; \
	done; \
	[ -f build/llc_slice/scan_chains.txt ] && sort -t '[' -k2 -n -o build/llc_slice/scan_chains.txt build/llc_slice/scan_chains.txt; \
	LEVEL=llc_bank NETLISTS="$(SCAN_BANK_NETLIST)" CHAINS=build/llc_bank/scan_chains.txt \
	  bash scripts/scan_shift.sh || status=1; \
	LEVEL=llc_slice NETLISTS="$(SCAN_SLICE_NETLIST) $(SCAN_BANK_NETLIST)" CHAINS=build/llc_slice/scan_chains.txt \
	  bash scripts/scan_shift.sh || status=1; \
	bash tests/cases/scan_shift/run.sh || status=1; \
	bash tests/cases/scan_out_low/run.sh || status=1; \
	exit $$status

# worst hold at the bank's SRAM inputs at FF, on the bank's sign-off database and parasitics
macro-hold:
	SIGNOFF_OUT=build/signoff/llc_bank CORNER=FF openroad -no_init -exit scripts/macro_hold.tcl

# flat timing of the slice with its eight banks, from the final netlists and
# parasitics of both levels' sign-off runs, then the case without parasitics,
# the parasitics with a name that their name map lacks, the port budgets that
# do not come from the mean clock arrival, the bank parasitics that couple its
# ports to each other and to a port that it lacks, a clock gate that a case
# constant closes, and scan chains behind a clock gate with a scan input that
# reaches a data pin
FLAT_TOP ?= build/signoff/llc_slice
FLAT_BANK ?= build/signoff/llc_bank
FLAT_THREADS ?= 3
flat-timing:
	@mkdir -p build/flat_timing; status=0; \
	for mode in func scan_shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner TOP_OUT=$(FLAT_TOP) BANK_OUT=$(FLAT_BANK) \
	    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > build/flat_timing/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) flat" build/flat_timing/$$mode.$$corner.log || \
	    { echo "FAIL flat: $$mode $$corner: no verdict, see build/flat_timing/$$mode.$$corner.log"; status=1; }; \
	done; done; \
	bash tests/cases/flat_timing_missing/run.sh || status=1; \
	bash tests/cases/spef_names_bad/run.sh || status=1; \
	bash tests/cases/flat_timing_reference/run.sh || status=1; \
	bash tests/cases/flat_timing_coupling/run.sh || status=1; \
	bash tests/cases/flat_timing_unclocked/run.sh || status=1; \
	bash tests/cases/flat_timing_scan/run.sh || status=1; \
	exit $$status

# the test command of the repository
# CI takes the bank's views from its placed database, which keeps it short of
# a full route of the bank. The source is given on the command line, since a
# stage's prerequisites are fixed when the makefile is read.
ci:
	$(MAKE) ci-checks ABSTRACT_SOURCE=3_place
	@echo "ci: 8 passed, 0 failed"

ci-checks: bench bench-bank llc_bank-abstract early-bank early-slice floorplan-check xprop clock-transition-bad

# small layout pictures for the documents, from the placement and final reports (ImageMagick)
# Each is made on its own, so that a level that is not routed yet stops only its own picture.
pictures: doc/images/llc_bank_place.png doc/images/llc_bank_route.png doc/images/llc_slice_place.png \
  doc/images/llc_slice_congestion.png doc/images/llc_slice_route.png

doc/images/llc_bank_place.png: build/llc_bank/reports/place.png
doc/images/llc_bank_route.png: build/llc_bank/reports/route.png
doc/images/llc_slice_place.png: build/llc_slice/reports/place.png
doc/images/llc_slice_congestion.png: build/llc_slice/reports/route.congestion.png
doc/images/llc_slice_route.png: build/llc_slice/reports/route.png
doc/images/llc_bank_%.png: picture_width = 600
doc/images/llc_slice_%.png: picture_width = 1000
doc/images/%.png:
	mkdir -p doc/images
	convert $(firstword $^) -resize $(picture_width)x -colors 32 PNG8:$@

# protocol model check, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/llc_bank build/llc_slice build/signoff
