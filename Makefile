SIGNOFF_JOBS ?= 8

.PHONY: all bench bench-bank signoff-bank early-bank early-slice model floorplan-check ci pictures clean

all: bench

include flow/flow.mk

# function checks on the RTL and bench
bench:
	signoff run signoff/llc_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/llc_slice.bench

bench-bank:
	signoff run signoff/llc_bank.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/llc_bank.bench

# whole sign-off of the routed bank
signoff-bank: build/llc_bank/6_final.gds
	signoff run signoff/llc_bank.toml -j $(SIGNOFF_JOBS) --out build/signoff/llc_bank

# constraints and taps before routing
early-bank: build/llc_bank/3_place.odb
	signoff run signoff/llc_bank.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/llc_bank.early

early-slice: build/llc_slice/1_synth.v
	signoff run signoff/llc_slice.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/llc_slice.early

# floorplan and scan targets of both levels, then the bad case that the check must reject
floorplan-check: build/llc_bank/3_place.odb build/llc_slice/2_floorplan.odb
	SLICE_STAGE=floorplan SLICE_DB=build/llc_slice/2_floorplan.odb openroad -no_init -exit scripts/check_floorplan.tcl
	bash tests/cases/floorplan_bad/run.sh

# the test command of the repository
# CI takes the bank's views from its placed database, which keeps it short of
# a full route of the bank.
ci: ABSTRACT_SOURCE = 3_place
ci: bench bench-bank llc_bank-abstract early-bank early-slice floorplan-check
	@echo "ci: 6 passed, 0 failed"

# small layout pictures for the documents, from the placement and final reports (ImageMagick)
pictures:
	mkdir -p doc/images
	convert build/llc_bank/reports/place.png -resize 600x -colors 32 PNG8:doc/images/llc_bank_place.png
	convert build/llc_bank/reports/route.png -resize 600x -colors 32 PNG8:doc/images/llc_bank_route.png
	convert build/llc_slice/reports/place.png -resize 1000x -colors 32 PNG8:doc/images/llc_slice_place.png

# protocol model check, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/llc_bank build/llc_slice build/signoff
