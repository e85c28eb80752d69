#!/usr/bin/env bash
# Targets check of one level's database: floorplan, Vt and chains, then the
# clocks at the port registers at each corner. Every step runs; the level
# fails if any step fails.
# Usage: check_targets.sh OUT LEVEL ODB MAX_LAYER CHAIN_LIST SPEF_FOLDER "CORNERS"
# An empty CHAIN_LIST skips the comparison with the flow's listing, and an
# empty SPEF_FOLDER times the clocks on parasitics estimated from placement.
set -u
out=$1 level=$2 odb=$3 max_layer=$4 chain_list=$5 spef_folder=$6 corners=$7
mkdir -p "$out"
openroad="openroad -no_init -exit -threads 2"
failed=0

step() {
  local name=$1 log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "check-targets: pass  $name ($log)"
  else
    echo "check-targets: FAIL  $name ($log)"
    grep -h "FAIL\|Error\|ERROR" "$log" | head -n 12 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

if [ ! -f "$odb" ]; then
  echo "check-targets: FAIL  $level: no database $odb"
  exit 1
fi

step "$level floorplan" "$out/${level}_floorplan.log" \
  env DBC_LEVEL="$level" DBC_INPUT="$odb" DBC_MAX_LAYER="$max_layer" $openroad scripts/check_floorplan.tcl
step "$level Vt and chains" "$out/${level}_chains.log" \
  env DBC_LEVEL="$level" DBC_INPUT="$odb" DBC_CHAIN_LIST="$chain_list" $openroad scripts/check_targets.tcl
for corner in $corners; do
  spef=""
  if [ -n "$spef_folder" ]; then
    # Sign-off names its parasitics by process corner
    case $corner in slow) spef="$spef_folder/SS.spef" ;; fast) spef="$spef_folder/FF.spef" ;; *) spef="$spef_folder/$corner.spef" ;; esac
  fi
  step "$level port clocks at $corner" "$out/${level}_clocks_$corner.log" \
    env DBC_LEVEL="$level" DBC_INPUT="$odb" DBC_CORNER="$corner" DBC_SPEF="$spef" DBC_MAX_LAYER="$max_layer" \
    $openroad scripts/check_port_clocks.tcl
  grep -h "figure" "$out/${level}_clocks_$corner.log" | sed 's/^check_port_clocks: figure /    /'
done

[ "$failed" -eq 0 ]
