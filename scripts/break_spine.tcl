# Bad input for the floorplan check at the top: a row and a buffer in the
# eastern spine, a quarter of the way along the eastern partitions, between
# the middle channel and the eastern repeater island
read_db $::env(DBC_INPUT)
set block [ord::get_db_block]
set north_east [[$block findInst u_die_port1] getBBox]
set south_east [[$block findInst u_die_port3] getBBox]
set template [lindex [$block getRows] 0]
set site [$template getSite]
set site_width [$site getWidth]
set x [expr {[$north_east xMin] + ([$north_east xMax] - [$north_east xMin]) / 4}]
set x [expr {$x - $x % $site_width}]
set y [expr {[$south_east yMax] + 4 * [$site getHeight]}]
odb::dbRow_create $block spine_intruder_row $site $x $y R0 HORIZONTAL 40 $site_width
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] spine_intruder]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
write_db $::env(DBC_OUTPUT)
