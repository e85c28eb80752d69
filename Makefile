# Dampel-DBC build and checks
SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_JOBS ?= 4

.PHONY: help model bench bench-depth bench-gate-depth mutants ci clean signoff

help:
	@echo "make model      protocol models (rumur, outside CI)"
	@echo "make bench      testbench on the RTL through signoff (both levels)"
	@echo "make bench-depth  workload run at elastic-buffer depths 2, 3 and 4 (Verilator, outside signoff)"
	@echo "make bench-gate-depth  dispatch-gate runs at elastic-buffer depth 2 (Verilator, outside signoff)"
	@echo "make ci         what CI runs: lock, design, bench and mutants, the partition through global placement, early sign-off, floorplan checks"
	@echo "make groute-top the partition through placement, then the top through one global route"
	@echo "make signoff    every level to GDS, then sign-off at both levels and the project's own checks"

model:
	sh model/run.sh

bench:
	signoff run signoff/dbc_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench/dbc_top
	signoff run signoff/dbc_die_port.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench/dbc_die_port

# The workload at other elastic-buffer depths. Sign-off builds the design once at its
# planned depth, and a bench may not override a parameter, so each depth is built
# here from a copy of dbc_pkg with ELASTIC_DEPTH replaced. That constant sets both
# the partitions' buffers and the fan-out's credits. Figures carry the depth in
# their names (delta_rate_pct_depth3), so they never reach the sign-off goals.
BENCH_DEPTHS ?= 2 3 4
BENCH_DEPTH_DIR ?= build/bench_depth
DESIGN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
DESIGN_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
CLK_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# The bench at depth $$depth in $$dir, built from a copy of dbc_pkg
BENCH_DEPTH_BUILD = rm -rf $$dir; mkdir -p $$dir; \
  sed -E "s/(localparam int ELASTIC_DEPTH =) [0-9]+;/\1 $$depth;/" rtl/dbc_pkg.sv > $$dir/dbc_pkg.sv; \
  grep -q "ELASTIC_DEPTH = $$depth;" $$dir/dbc_pkg.sv || { echo "$@: ELASTIC_DEPTH not found in rtl/dbc_pkg.sv"; exit 1; }; \
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 3 \
    --output-split-cfuncs 1000 --cc --main --exe --prefix Vbench --top-module dbc_tb -o bench \
    --Mdir $$dir/obj -Itb -Irtl macros/*.v tb/cells/ICGx1_ASAP7_75t_L.sv $$dir/dbc_pkg.sv \
    $(filter-out rtl/dbc_pkg.sv,$(DESIGN_RTL)) $(DESIGN_BENCH) > $$dir/build.log 2>&1 \
  && make -s -C $$dir/obj -f Vbench.mk -j $(SIGNOFF_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $$dir/build.log 2>&1

bench-depth:
	@status=0; \
	for depth in $(BENCH_DEPTHS); do \
	  dir=$(BENCH_DEPTH_DIR)/depth$$depth; \
	  $(BENCH_DEPTH_BUILD) \
	    || { echo "bench-depth: depth $$depth did not build (see $$dir/build.log)"; status=1; continue; }; \
	  $$dir/obj/bench +verilator+seed+1 +test=workload +figure_suffix=_depth$$depth +period_ns=$(CLK_PERIOD_NS) \
	    > $$dir/workload.log 2>&1; \
	  grep -E "^FIGURE|depth .* under" $$dir/workload.log; \
	  if grep -q "^BENCH PASS" $$dir/workload.log && ! grep -q "^BENCH FAIL" $$dir/workload.log; then \
	    echo "bench-depth: depth $$depth PASS"; \
	  else \
	    grep -E "BENCH (ERROR|FAIL)" $$dir/workload.log | head -5; echo "bench-depth: depth $$depth FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

# The dispatch-gate cases at other depths. Below one credit loop the deltas reach
# the dies at two thirds of the write rate, so the draws wait half as long again.
GATE_DEPTHS ?= 2

bench-gate-depth:
	@status=0; \
	for depth in $(GATE_DEPTHS); do \
	  dir=$(BENCH_DEPTH_DIR)/gate_depth$$depth; \
	  $(BENCH_DEPTH_BUILD) \
	    || { echo "bench-gate-depth: depth $$depth did not build (see $$dir/build.log)"; status=1; continue; }; \
	  for test in gate_disabled_stall gate_long_wait gate_disable_each; do \
	    $$dir/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(CLK_PERIOD_NS) > $$dir/$$test.log 2>&1; \
	    if grep -q "^BENCH PASS" $$dir/$$test.log && ! grep -q "^BENCH FAIL" $$dir/$$test.log; then \
	      echo "bench-gate-depth: depth $$depth $$test PASS"; \
	    else \
	      grep -E "BENCH (ERROR|FAIL)" $$dir/$$test.log | head -5; echo "bench-gate-depth: depth $$depth $$test FAIL"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

mutants:
	signoff run signoff/dbc_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff-mutants/dbc_top
	signoff run signoff/dbc_die_port.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff-mutants/dbc_die_port

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

# Every level to GDS, the sign-off command at each level, then the project's
# own checks. A failing step does not stop the later ones, so that one run
# shows every miss; the target fails if any step failed.
SIGNOFF_RECORD ?= --record
PROJECT_CHECKS := check-targets check-targets-selftest check-die-port-pins flat-timing flat-timing-selftest \
  four-state-sim four-state-sim-selftest scan-shift-sim scan-shift-sim-selftest check-drop-sum check-drop-sum-selftest

signoff:
	@$(MAKE) --no-print-directory final-top
	@status=0; failed=""; \
	for level in dbc_die_port dbc_top; do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/$$level \
	    || { status=1; failed="$$failed $$level"; }; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL:$$failed"; fi; \
	exit $$status

-include flow/flow.mk
-include scripts/sim.mk
-include scripts/checks.mk
-include scripts/handoff.mk
