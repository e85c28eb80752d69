# Global-route reserve on M6 over the register files' own supply grid.
#
# Each register file carries a grid of its own (pdn_top.tcl): M6 straps of
# 0.288 um in pairs on a 1.35 um pitch, reaching 2 um past the macro, so
# about half of M6's tracks over it are clear, and M6 is the only layer on
# which a net can cross a register file from west to east. The global
# router counts the clear tracks gcell by gcell, and on top-route-20 it
# filled every clear M6 track over the middle macro of the west ingest FIFO
# stack between y 87 and 101 um (a probe of its guides against the straps),
# while the same macro's southern part kept most of its tracks free. The
# detailed router could not place wires on every track beside the wide
# straps: its last 8 violations, and the ECO's 51 to 113, were M6 shorts
# and spacing faults there.
#
# Half of the clear capacity (top-route-21) routed clean, but it was too
# much for the east stack, which the FIFO's 360 read-data bits and the
# clock nets to the port registers east of it must cross: its 629 clear
# tracks carried 328 guides without the reserve and 165 with half held
# back, so about 160 nets went round the stack's ends, a clock net with
# them, and that clock's 110 port registers were clocked 65 ps late. A
# quarter held back leaves about 400 of the east stack's tracks, more than
# its demand, and keeps every gcell over a register file at three quarters
# of its clear tracks or less.
#
# The reserve is applied at the first global_route of the session, once the
# database is loaded, and holds for the incremental routes after it.
set macro_grid_reserve_layer M6
set macro_grid_reserve_fraction 0.25
set macro_grid_reserve_halo 2.0

proc reserve_macro_grid { } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set halo $::macro_grid_reserve_halo
  set count 0
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($units) - $halo}] [expr {[$box yMin] / double($units) - $halo}] \
      [expr {[$box xMax] / double($units) + $halo}] [expr {[$box yMax] / double($units) + $halo}]]
    set_global_routing_region_adjustment $region -layer $::macro_grid_reserve_layer \
      -adjustment $::macro_grid_reserve_fraction
    incr count
  }
  if {$count == 0} {
    error "macro_grid_reserve: no register file in the block"
  }
  puts "macro grid reserve: $::macro_grid_reserve_layer $::macro_grid_reserve_fraction over $count register files"
}

rename global_route macro_grid_reserve_global_route
proc global_route { args } {
  if {![info exists ::macro_grid_reserved]} {
    reserve_macro_grid
    set ::macro_grid_reserved 1
  }
  macro_grid_reserve_global_route {*}$args
}
