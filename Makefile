# Dampel-DBC build and checks
SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_JOBS ?= 4

.PHONY: help model bench mutants ci clean

help:
	@echo "make model      protocol models (rumur, outside CI)"
	@echo "make bench      testbench on the RTL through signoff (both levels)"
	@echo "make ci         what CI runs: lock, design, bench and mutants, the partition through global placement, early sign-off, floorplan checks"
	@echo "make groute-top the partition through placement, then the top through one global route"

model:
	sh model/run.sh

bench:
	signoff run signoff/dbc_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench/dbc_top
	signoff run signoff/dbc_die_port.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench/dbc_die_port

mutants:
	signoff run signoff/dbc_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff-mutants/dbc_top
	signoff run signoff/dbc_die_port.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff-mutants/dbc_die_port

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

-include flow/flow.mk
-include scripts/sim.mk
-include scripts/checks.mk
