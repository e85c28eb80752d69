# Bad input for the floorplan check: one replay macro turned and moved off
# the core's edge, and scan_en moved to the die edge
read_db $::env(DBC_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64" && ($macro == {} ||
      [[$inst getBBox] xMin] < [[$macro getBBox] xMin])} {
    set macro $inst
  }
}
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation [expr {[$box xMin] + $dbu}] [$box yMin]

set die [$block getDieArea]
place_pin -pin_name scan_en -layer M5 -location "[expr {[$die xMax] / 2.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]" \
  -pin_size {0.024 0.192} -force_to_die_boundary

write_db $::env(DBC_OUTPUT)
