#!/usr/bin/env bash
# The four-state check must fail on netlists whose control flip-flops never reset.
#   scripts/four_state_sim_selftest.sh OUT_DIR DIE_NETLIST TOP_NETLIST
# TOP_NETLIST may be rtl, and then only the partition's fault is planted.
set -euo pipefail

out=$1
mkdir -p "$out"
log=$out/selftest.log
: > "$log"

fail() {
  echo "four-state-sim-selftest: FAIL, $*" | tee -a "$log"
  exit 1
}

[[ $# -eq 3 ]] || fail "give the partition netlist and the top netlist or rtl"
die=$(scripts/netlist_verilog.sh "$2" "$out" die_port) || fail "no partition netlist"
scripts/sim_cell_models.sh "$out/asap7_cells.v" build/platform/asap7 >> "$log" 2>&1 || fail "no cell models"

# Cut the reset of die_tx_valid in the partition and of cp_wr_ready in the top
python3 scripts/netlist_trace.py cut-reset --cells "$out/asap7_cells.v" --macros macros/*.v \
  --netlist "$die" --port die_tx_valid --output "$out/die_port_cut.v" | tee -a "$log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "could not plant the fault in the partition"
ports="die0_tx_valid die1_tx_valid die2_tx_valid die3_tx_valid"
if [[ $3 == rtl ]]; then
  top_cut=rtl
  echo "four-state-sim-selftest: top is RTL, so cp_wr_ready is not planted" | tee -a "$log"
else
  top=$(scripts/netlist_verilog.sh "$3" "$out" top) || fail "no top netlist"
  python3 scripts/netlist_trace.py cut-reset --cells "$out/asap7_cells.v" --macros macros/*.v "$die" \
    --netlist "$top" --port cp_wr_ready --output "$out/top_cut.v" | tee -a "$log"
  [[ ${PIPESTATUS[0]} -eq 0 ]] || fail "could not plant the fault in the top"
  top_cut=$out/top_cut.v
  ports="cp_wr_ready $ports"
fi

if scripts/four_state_sim.sh "$out/planted" "$out/die_port_cut.v" "$top_cut" >> "$log" 2>&1; then
  fail "the check passed the planted netlists"
fi
grep -q '^XCHECK FAIL' "$out/planted/run.log" || fail "the check failed without a verdict from the bench"
missing=0
for port in $ports; do
  if grep -q "^XCHECK unknown $port " "$out/planted/run.log"; then
    echo "four-state-sim-selftest: $port reported unknown" | tee -a "$log"
  else
    echo "four-state-sim-selftest: $port not reported" | tee -a "$log"
    missing=1
  fi
done
[[ $missing -eq 0 ]] || fail "the check failed, but not on every planted output"
echo "four-state-sim-selftest: PASS, the planted netlists failed the check" | tee -a "$log"
