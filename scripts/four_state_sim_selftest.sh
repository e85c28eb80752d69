#!/usr/bin/env bash
# The four-state check must fail on netlists whose control flip-flops never reset.
#   scripts/four_state_sim_selftest.sh OUT_DIR DIE_NETLIST TOP_NETLIST
set -euo pipefail

out=$1
mkdir -p "$out"
log=$out/selftest.log
: > "$log"

fail() {
  echo "four-state-sim-selftest: FAIL, $*" | tee -a "$log"
  exit 1
}

die=$(scripts/netlist_verilog.sh "$2" "$out" die_port) || fail "no partition netlist"
top=$(scripts/netlist_verilog.sh "$3" "$out" top) || fail "no top netlist"
scripts/sim_cell_models.sh "$out/asap7_cells.v" build/platform/asap7 >> "$log" 2>&1 || fail "no cell models"

# Cut the reset of cp_wr_ready in the top and of die_tx_valid in the partition
python3 scripts/netlist_trace.py cut-reset --cells "$out/asap7_cells.v" --macros macros/*.v "$die" \
  --netlist "$top" --port cp_wr_ready --output "$out/top_cut.v" | tee -a "$log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "could not plant the fault in the top"
python3 scripts/netlist_trace.py cut-reset --cells "$out/asap7_cells.v" --macros macros/*.v \
  --netlist "$die" --port die_tx_valid --output "$out/die_port_cut.v" | tee -a "$log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "could not plant the fault in the partition"

if scripts/four_state_sim.sh "$out/planted" "$out/die_port_cut.v" "$out/top_cut.v" >> "$log" 2>&1; then
  fail "the check passed the planted netlists"
fi
missing=0
for port in cp_wr_ready die0_tx_valid die1_tx_valid die2_tx_valid die3_tx_valid; do
  if grep -q "^XCHECK unknown $port " "$out/planted/run.log"; then
    echo "four-state-sim-selftest: $port reported unknown" | tee -a "$log"
  else
    echo "four-state-sim-selftest: $port not reported" | tee -a "$log"
    missing=1
  fi
done
[[ $missing -eq 0 ]] || fail "the check failed, but not on every planted output"
echo "four-state-sim-selftest: PASS, the planted netlists failed the check" | tee -a "$log"
