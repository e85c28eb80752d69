#!/usr/bin/env bash
# Runs ORFS synthesis and copies its netlist, database and reports to the level.
# Usage: run_synth.sh LEVEL_DIR ORFS_RESULTS_DIR COMMAND...
set -euo pipefail
level_dir="$1"
results_dir="$2"
shift 2
mkdir -p "$level_dir/reports"
rm -f "$level_dir/synth.odb" "$level_dir/synth.v"
start=$(date +%s)
status=0
"$@" > "$level_dir/synth.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ] || [ ! -f "$results_dir/1_2_yosys.v" ]; then
  tail -n 30 "$level_dir/synth.log" >&2
  echo "synth: FAILED after ${elapsed} s, see $level_dir/synth.log" >&2
  exit 1
fi
reports_dir="${results_dir/results/reports}"
# A netlist-only run (a black-box top) has no database
if [ -f "$results_dir/1_synth.odb" ]; then
  cp "$results_dir/1_synth.odb" "$level_dir/synth.odb"
fi
cp "$results_dir/1_2_yosys.v" "$level_dir/synth.v"
cp "$reports_dir/synth_stat.txt" "$level_dir/reports/synth_stat.txt"
grep -E "^ +[0-9]+ .* cells$|Chip area" "$level_dir/reports/synth_stat.txt" | tail -n 2
echo "synth: done in ${elapsed} s"
