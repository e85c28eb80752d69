#!/usr/bin/env bash
# Four-state reset check of dbc_top in Icarus, on the netlists or on the RTL.
#   scripts/four_state_sim.sh OUT_DIR DIE_NETLIST TOP_NETLIST
#   scripts/four_state_sim.sh OUT_DIR DIE_NETLIST rtl
#   scripts/four_state_sim.sh OUT_DIR rtl
# The second form puts the partition netlist under the top's RTL. A netlist
# given as .odb is written out as Verilog first.
set -euo pipefail

out=$1
shift
mkdir -p "$out"
log=$out/four_state_sim.log
: > "$log"

fail() {
  echo "four-state-sim: FAIL, $*" | tee -a "$log"
  exit 1
}

for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# Design sources
if [[ ${1:-} == rtl ]]; then
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "could not read design.json"
  echo "four-state-sim: RTL of design.json" | tee -a "$log"
else
  [[ $# -eq 2 ]] || fail "give the partition and top netlists, or rtl"
  die=$(scripts/netlist_verilog.sh "$1" "$out" die_port) || fail "no partition netlist"
  grep -q '^module dbc_die_port\b' "$die" || fail "$die does not define dbc_die_port"
  if [[ $2 == rtl ]]; then
    top=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/dbc_die_port.sv"))') \
      || fail "could not read design.json"
    echo "four-state-sim: partition $1 under the top's RTL (partition only)" | tee -a "$log"
  else
    top=$(scripts/netlist_verilog.sh "$2" "$out" top) || fail "no top netlist"
    grep -q '^module dbc_top\b' "$top" || fail "$top does not define dbc_top"
    echo "four-state-sim: partition $1, top $2" | tee -a "$log"
  fi
  design="$die $top"
fi

# Cell models, also for the RTL's clock gate
scripts/sim_cell_models.sh "$out/asap7_cells.v" build/platform/asap7 >> "$log" 2>&1 \
  || fail "no cell models (see $log)"

# The bench comes first, so that its timescale covers the design
iverilog -g2012 -o "$out/xcheck.vvp" -s dbc_xcheck_tb tb/xcheck/dbc_xcheck_tb.sv \
  $design macros/fakeram_256x64.v macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v \
  "$out/asap7_cells.v" > "$out/compile.log" 2>&1 || fail "iverilog stopped (see $out/compile.log)"

status=0
timeout 900 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log" >> "$log"
grep '^XCHECK' "$out/run.log" || true
[[ $status -eq 0 ]] || fail "vvp exited with $status"
if grep -q '^XCHECK FAIL' "$out/run.log"; then
  fail "a control output is unknown"
fi
grep -q '^XCHECK PASS' "$out/run.log" || fail "the bench gave no verdict"
echo "four-state-sim: PASS" | tee -a "$log"
