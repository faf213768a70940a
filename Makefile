SIGNOFF_JOBS ?= 4

.PHONY: all bench bench-bank early model floorplan-check ci signoff clean

all: bench

include flow/flow.mk

# function checks on the RTL and bench
bench:
	signoff run signoff/llc_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/llc_slice.bench

bench-bank:
	signoff run signoff/llc_bank.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/llc_bank.bench

# protocol model check, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/llc_bank build/llc_slice build/signoff
