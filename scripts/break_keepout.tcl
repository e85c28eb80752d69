# Bad input for the floorplan check at the top: a routed M4 segment that
# runs into the north-east keep-out
read_db $::env(DBC_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set net [odb::dbNet_create $block keepout_intruder]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
set y [expr {[$die yMax] - 10 * $dbu}]
$encoder addPoint [expr {[$die xMax] - 40 * $dbu}] $y
$encoder addPoint [expr {[$die xMax] - 20 * $dbu}] $y
$encoder end

write_db $::env(DBC_OUTPUT)
