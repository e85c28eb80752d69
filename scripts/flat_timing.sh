#!/usr/bin/env bash
# Flat timing of dbc_top with its four partitions in every mode and corner,
# and hold inside the partition alone, one sta session each
# Usage: flat_timing.sh OUT TOP_NETLIST PARTITION_NETLIST TOP_SPEF_FOLDER PARTITION_SPEF_FOLDER CLOCK_TREE_BUILT "MODES" "CORNERS" [ABUTTED_PORTS]
# ABUTTED_PORTS: the die ports that check_die_port_pins.tcl found joined to
# their partition pins by abutment (see flat_timing.tcl); empty on the
# revised floorplan, where every die port has its own buffer and wire
set -u
out=$1 top_netlist=$2 partition_netlist=$3 top_spef=$4 partition_spef=$5 tree=$6 modes=$7 corners=$8
abutted=${9:-}
mkdir -p "$out"
failed=0
table="$out/summary.txt"
printf "%-9s %-6s %-6s %10s %12s %10s %12s  %s\n" scope mode corner setup_wns setup_tns hold_wns hold_tns \
  "hold inside each partition (ps)" > "$table"

for corner in $corners; do
  # Sign-off names its parasitics by process corner
  case $corner in slow) process=SS ;; fast) process=FF ;; typical) process=TT ;; *) process=$corner ;; esac
  for mode in $modes; do
    for scope in flat partition; do
      log="$out/${scope}_${mode}_$corner.log"
      rm -f "$out/${scope}_${mode}_$corner.figures"
      if env DBC_SCOPE="$scope" DBC_MODE="$mode" DBC_CORNER="$corner" DBC_PLATFORM=build/platform/asap7 \
          DBC_TOP_NETLIST="$top_netlist" DBC_PARTITION_NETLIST="$partition_netlist" \
          DBC_TOP_SPEF="$top_spef/$process.spef" DBC_PARTITION_SPEF="$partition_spef/$process.spef" \
          DBC_CLOCK_TREE_BUILT="$tree" DBC_REPORTS="$out" DBC_ABUTTED_NETS="$abutted" \
          sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$log" 2>&1; then
        verdict=pass
      else
        verdict=FAIL
        failed=$((failed + 1))
      fi
      echo "flat-timing: $verdict  $scope $mode $corner ($log)"
      grep -h "flat_timing: \(miss\|FAIL\)" "$log" | sed 's/^/    /'
      figures="$out/${scope}_${mode}_$corner.figures"
      if [ -f "$figures" ]; then
        awk -v scope="$scope" -v mode="$mode" -v corner="$corner" '
          $1 == "setup_wns" { sw = $2 } $1 == "setup_tns" { st = $2 }
          $1 == "hold_wns" { hw = $2 } $1 == "hold_tns" { ht = $2 }
          $1 ~ /^hold_internal/ { inside = inside " " $2 }
          END { printf "%-9s %-6s %-6s %10s %12s %10s %12s %s\n", scope, mode, corner, sw, st, hw, ht, inside }
        ' "$figures" >> "$table"
      else
        printf "%-9s %-6s %-6s %s\n" "$scope" "$mode" "$corner" "no figures, see $log" >> "$table"
      fi
    done
  done
done

cat "$table"
[ "$failed" -eq 0 ]
