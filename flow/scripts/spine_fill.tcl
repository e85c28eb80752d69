# Spine fill: the nets whose guides cross the middle of each spine segment,
# against the tracks that the 10 um leave after the global-route reserve
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reserve 0.25
foreach {north south} {u_die_port0 u_die_port2 u_die_port1 u_die_port3} {
  set upper [[$block findInst $north] getBBox]
  set lower [[$block findInst $south] getBBox]
  set y0 [$lower yMax]
  set y1 [$upper yMin]
  set cut [expr {([$upper xMin] + [$upper xMax]) / 2}]
  set crossing [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMin] < $y1 && [$box yMax] > $y0 &&
          [[$guide getLayer] getDirection] == "HORIZONTAL"} {
        dict set crossing [$net getName] $layer 1
      }
    }
  }
  set tracks 0
  foreach layer {M2 M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    foreach y [$grid getGridY] {
      if {$y >= $y0 && $y < $y1} {
        incr tracks
      }
    }
  }
  set usable [expr {int($tracks * (1 - $reserve))}]
  set nets [dict size $crossing]

  # Overflow that the congestion report places inside this spine segment
  set overflow 0
  set gcells 0
  # The router writes its congestion report only when a route ends with
  # overflow, so a missing report means none
  set report_path $reports/groute_congestion.rpt
  if {![file exists $report_path]} {
    set report_path /dev/null
  }
  set report [open $report_path]
  set box_pattern {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
  set amount 0
  while {[gets $report line] >= 0} {
    regexp {overflow:([0-9]+)} $line -> amount
    if {[regexp $box_pattern $line -> bx0 by0 bx1 by1]} {
      set cx [expr {($bx0 + $bx1) / 2 * $dbu}]
      set cy [expr {($by0 + $by1) / 2 * $dbu}]
      if {$cx > [$upper xMin] && $cx < [$upper xMax] && $cy > $y0 && $cy < $y1} {
        incr overflow $amount
        incr gcells
      }
    }
  }
  close $report
  puts [format "spine %s-%s: %.2f um high, %d nets cross x = %.1f um, %d tracks on M2 M4 M6, %d after the reserve, %.0f%% full, overflow %d in %d gcells" \
    $north $south [expr {double($y1 - $y0) / $dbu}] $nets [expr {double($cut) / $dbu}] $tracks $usable \
    [expr {100.0 * $nets / max($usable, 1)}] $overflow $gcells]
}
