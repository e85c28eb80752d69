#!/usr/bin/env bash
# The scan check must fail on a partition whose chain 0 is cut: once at the
# trace, and once in simulation against the chain table of the good netlists.
#   scripts/scan_shift_sim_selftest.sh OUT_DIR DIE_NETLIST TOP_NETLIST
set -euo pipefail

out=$1
mkdir -p "$out"
log=$out/selftest.log
: > "$log"
chain=0

fail() {
  echo "scan-shift-sim-selftest: FAIL, $*" | tee -a "$log"
  exit 1
}

die=$(scripts/netlist_verilog.sh "$2" "$out" die_port) || fail "no partition netlist"
top=$(scripts/netlist_verilog.sh "$3" "$out" top) || fail "no top netlist"
scripts/sim_cell_models.sh "$out/asap7_cells.v" build/platform/asap7 >> "$log" 2>&1 || fail "no cell models"

# Chain table of the good netlists
python3 scripts/netlist_trace.py chains --cells "$out/asap7_cells.v" --macros macros/*.v \
  --die "$die" --top "$top" --report "$out/good_chains.txt" --include "$out/good_chains.vh" \
  >> "$log" 2>&1 || fail "the good netlists do not trace (see $log)"

# One SI of the partition's chain moved to a functional net
python3 scripts/netlist_trace.py break-chain --cells "$out/asap7_cells.v" --macros macros/*.v \
  --die "$die" --chain $chain --output "$out/die_port_broken.v" | tee -a "$log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "could not break the chain"

# The full check must stop at the trace
if scripts/scan_shift_sim.sh "$out/traced" "$out/die_port_broken.v" "$top" >> "$log" 2>&1; then
  fail "the check passed the broken netlist"
fi
grep -q "chain to scan_out\[$chain\]" "$out/traced/trace.log" \
  || fail "the check failed, but not on the trace of chain $chain"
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
echo "scan-shift-sim-selftest: PASS, the broken chain failed both the trace and the simulation" | tee -a "$log"
