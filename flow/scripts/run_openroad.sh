#!/usr/bin/env bash
# Runs one OpenROAD stage and keeps its log beside its output.
# Usage: run_openroad.sh OUTPUT COMMAND...
# OUTPUT is the stage's database or view; without an extension it means
# OUTPUT.odb. The script gets it as DBC_OUTPUT, and the log is OUTPUT.log.
set -euo pipefail
output="$1"
shift
case "$output" in
  *.*) ;;
  *) output="$output.odb" ;;
esac
stage_path="${output%.*}"
mkdir -p "$(dirname "$output")"
rm -f "$output"
start=$(date +%s)
status=0
env DBC_OUTPUT="$output" "$@" > "$stage_path.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ] || [ ! -f "$output" ]; then
  tail -n 30 "$stage_path.log" >&2
  echo "$(basename "$stage_path"): FAILED after ${elapsed} s, see $stage_path.log" >&2
  exit 1
fi
echo "$(basename "$stage_path"): done in ${elapsed} s"
