#!/usr/bin/env bash
# Scan shift and capture simulation of dbc_top in Icarus, with the chains
# traced from the netlists.
#   scripts/scan_shift_sim.sh OUT_DIR DIE_NETLIST TOP_NETLIST [CHAIN_INCLUDE]
# TOP_NETLIST may be rtl, which puts four copies of the partition netlist
# under the top's RTL. With CHAIN_INCLUDE the chain table is taken from it
# instead of a trace.
set -euo pipefail

out=$1
mkdir -p "$out"
log=$out/scan_shift_sim.log
: > "$log"

fail() {
  echo "scan-shift-sim: FAIL, $*" | tee -a "$log"
  exit 1
}

[[ $# -eq 3 || $# -eq 4 ]] || fail "give the partition netlist, the top netlist or rtl, and optionally a chain table"
for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

die=$(scripts/netlist_verilog.sh "$2" "$out" die_port) || fail "no partition netlist"
grep -q '^module dbc_die_port\b' "$die" || fail "$die does not define dbc_die_port"
if [[ $3 == rtl ]]; then
  top_trace=()
  top_sources=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/dbc_die_port.sv"))') \
    || fail "could not read design.json"
  echo "scan-shift-sim: partition $2 under the top's RTL (partition only, the top's own chains are not simulated)" | tee -a "$log"
else
  top=$(scripts/netlist_verilog.sh "$3" "$out" top) || fail "no top netlist"
  grep -q '^module dbc_top\b' "$top" || fail "$top does not define dbc_top"
  top_trace=(--top "$top")
  top_sources=$top
  echo "scan-shift-sim: partition $2, top $3" | tee -a "$log"
fi

scripts/sim_cell_models.sh "$out/asap7_cells.v" build/platform/asap7 >> "$log" 2>&1 \
  || fail "no cell models (see $log)"

# Chains from the netlists
if [[ $# -eq 4 ]]; then
  cp "$4" "$out/dbc_scan_chains.vh"
  echo "scan-shift-sim: chain table taken from $4, not traced" | tee -a "$log"
else
  status=0
  python3 scripts/netlist_trace.py chains --cells "$out/asap7_cells.v" --macros macros/*.v \
    --die "$die" "${top_trace[@]}" --report "$out/chains.txt" --include "$out/dbc_scan_chains.vh" \
    > "$out/trace.log" 2>&1 || status=$?
  tee -a "$log" < "$out/trace.log"
  [[ $status -eq 0 ]] || fail "the chains do not trace (see $out/trace.log)"
fi

# The bench comes first, so that its timescale covers the design
iverilog -g2012 -I "$out" -o "$out/scan.vvp" -s dbc_scan_tb tb/scan/dbc_scan_tb.sv \
  "$die" $top_sources macros/fakeram_256x64.v macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v \
  "$out/asap7_cells.v" > "$out/compile.log" 2>&1 || fail "iverilog stopped (see $out/compile.log)"

status=0
timeout 1800 vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log" >> "$log"
grep '^SHIFT' "$out/run.log" || true
[[ $status -eq 0 ]] || fail "vvp exited with $status"
if grep -q '^SHIFT FAIL' "$out/run.log"; then
  fail "a chain or a partition pair failed"
fi
grep -q '^SHIFT PASS' "$out/run.log" || fail "the bench gave no verdict"
echo "scan-shift-sim: PASS" | tee -a "$log"
