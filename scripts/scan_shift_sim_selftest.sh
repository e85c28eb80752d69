#!/usr/bin/env bash
# The scan check must fail on a partition whose chain 0 is cut, once at the
# trace and once in simulation against the chain table of the good netlists,
# and at the trace on a scan output gate that is not enabled by scan_en.
#   scripts/scan_shift_sim_selftest.sh OUT_DIR DIE_NETLIST TOP_NETLIST
# TOP_NETLIST may be rtl, as for scripts/scan_shift_sim.sh.
set -euo pipefail

out=$1
mkdir -p "$out"
log=$out/selftest.log
: > "$log"
chain=0
gated_chain=3

fail() {
  echo "scan-shift-sim-selftest: FAIL, $*" | tee -a "$log"
  exit 1
}

[[ $# -eq 3 ]] || fail "give the partition netlist and the top netlist or rtl"
die=$(scripts/netlist_verilog.sh "$2" "$out" die_port) || fail "no partition netlist"
if [[ $3 == rtl ]]; then
  top=rtl
  top_trace=()
else
  top=$(scripts/netlist_verilog.sh "$3" "$out" top) || fail "no top netlist"
  top_trace=(--top "$top")
fi
scripts/sim_cell_models.sh "$out/asap7_cells.v" build/platform/asap7 >> "$log" 2>&1 || fail "no cell models"

# Chain table of the good netlists
python3 scripts/netlist_trace.py chains --cells "$out/asap7_cells.v" --macros macros/*.v \
  --die "$die" "${top_trace[@]}" --report "$out/good_chains.txt" --include "$out/good_chains.vh" \
  >> "$log" 2>&1 || fail "the good netlists do not trace (see $log)"

# One SI of the partition's chain moved to a functional net
python3 scripts/netlist_trace.py break-chain --cells "$out/asap7_cells.v" --macros macros/*.v \
  --die "$die" --chain $chain --output "$out/die_port_broken.v" | tee -a "$log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "could not break the chain"

# The full check must stop at the trace
if scripts/scan_shift_sim.sh "$out/traced" "$out/die_port_broken.v" "$top" >> "$log" 2>&1; then
  fail "the check passed the broken netlist"
fi
grep -q "chain to scan_out\[$chain\] passes" "$out/traced/trace.log" \
  || fail "the check failed, but not on the trace of chain $chain"
grep "FAIL" "$out/traced/trace.log" | tee -a "$log"
echo "scan-shift-sim-selftest: the trace stopped on chain $chain" | tee -a "$log"

# The simulation must find the broken chain in every partition and no other
if scripts/scan_shift_sim.sh "$out/simulated" "$out/die_port_broken.v" "$top" "$out/good_chains.vh" >> "$log" 2>&1; then
  fail "the simulation passed the broken netlist"
fi
for partition in 0 1 2 3; do
  grep -q "^SHIFT mismatch scan_out\[$((10 * partition + chain))\] " "$out/simulated/run.log" \
    || fail "no mismatch at scan_out[$((10 * partition + chain))]"
done
others=$(grep '^SHIFT mismatch' "$out/simulated/run.log" | grep -v -E "scan_out\[($chain|1$chain|2$chain|3$chain)\] " || true)
[[ -z $others ]] || fail "mismatches on chains that were not broken: $others"
grep '^SHIFT mismatch' "$out/simulated/run.log" | tee -a "$log"
echo "scan-shift-sim-selftest: the simulation failed on chain $chain of every partition and no other" | tee -a "$log"

# A scan output gate on test_mode shifts correctly, so only the trace sees it
python3 scripts/netlist_trace.py break-gate --cells "$out/asap7_cells.v" --macros macros/*.v \
  --die "$die" --chain $gated_chain --output "$out/die_port_ungated.v" | tee -a "$log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "could not move the gate's enable"
status=0
python3 scripts/netlist_trace.py chains --cells "$out/asap7_cells.v" --macros macros/*.v \
  --die "$out/die_port_ungated.v" "${top_trace[@]}" --report "$out/ungated_chains.txt" \
  --include "$out/ungated_chains.vh" > "$out/ungated_trace.log" 2>&1 || status=$?
[[ $status -ne 0 ]] || fail "the trace passed a scan output gate on test_mode"
grep -q "B of scan_out_gate_$gated_chain is not on scan_en" "$out/ungated_trace.log" \
  || fail "the trace failed, but not on scan_out_gate_$gated_chain (see $out/ungated_trace.log)"
tee -a "$log" < "$out/ungated_trace.log"
echo "scan-shift-sim-selftest: the trace stopped on scan_out_gate_$gated_chain" | tee -a "$log"

echo "scan-shift-sim-selftest: PASS, both planted faults failed the check" | tee -a "$log"
