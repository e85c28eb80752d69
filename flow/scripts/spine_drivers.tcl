# Drivers of the bus's western halves, before global routing
#
# Each bus bit's western half runs about 160 um along the spine, where no
# row lies, from a driver beside the spine's mouth to its repeater in the
# middle channel. After detailed routing the slew at that repeater's input
# is set by the wire and by the driver: in top-route-18 every bus repeater
# input over 320 ps but one was fed by a BUFx6f, BUFx8 or BUFx3 that
# placement had hung on the bus driver's net, while the 180 halves that
# their BUFx12f bus driver drove alone read at most 289 ps but one (flow
# extraction). Most of the weak drivers came from global-route repair, which
# read the halves' slew on its estimate and could only put a buffer west of
# the mouth. The ECO swapped the weak drivers, routed their nets again, and
# the new routes came back longer.
#
# Here every driver of a western half becomes a BUFx16f of its own
# threshold flavour, a driver that stands more than DBC_SPINE_REACH um west
# of the mouth is moved toward it, and drivers and halves are held against
# later repair, so that routing starts from the drivers that the ECO would
# otherwise swap in.
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
set ::clock_tree_built 1
read_constraints $::env(DBC_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set target_drive BUFx16f
set reach [expr {round($::env(DBC_SPINE_REACH) * $dbu)}]

# The spine's mouth: the western partitions' west edge
set mouth_x {}
foreach name {u_die_port0 u_die_port2} {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "spine_drivers: no partition instance $name"
  }
  set x [[$inst getBBox] xMin]
  if {$mouth_x == {} || $x < $mouth_x} {
    set mouth_x $x
  }
}

# The western halves: the nets into the bus repeaters' inputs
set drivers {}
foreach inst [$block getInsts] {
  if {![string match bus_repeater* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net == "NULL"} {
    error "spine_drivers: [$inst getName]/A is not connected"
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    error "spine_drivers: net [$net getName] has no driver"
  }
  lappend drivers [$driver getInst]
}
if {[llength $drivers] == 0} {
  error "spine_drivers: no bus repeater found"
}

proc spine_slews { label } {
  estimate_parasitics -placement
  set slews {}
  foreach pin [get_pins bus_repeater*/A] {
    lappend slews [get_property $pin slew_max]
  }
  set slews [lsort -real -decreasing $slews]
  set over 0
  foreach slew $slews {
    if {$slew > 320} {
      incr over
    }
  }
  puts [format "spine_drivers: %s: bus repeater inputs at the placement estimate, worst %.1f ps, %d over 320 ps" \
    $label [lindex $slews 0] $over]
}

set before [dict create]
foreach inst $drivers {
  dict incr before [[$inst getMaster] getName]
}
puts "spine_drivers: [llength $drivers] drivers of western halves: $before"
spine_slews before

set resized 0
set moved 0
foreach inst $drivers {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    error "spine_drivers: [$inst getName] drives a western half and is a $master, not a buffer"
  }
  # Fixed drivers were fixed at the old width: legalization places them again
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
  if {$drive < 16} {
    set new [$db findMaster ${target_drive}_ASAP7_75t_$flavour]
    if {$new == "NULL"} {
      error "spine_drivers: no master ${target_drive}_ASAP7_75t_$flavour"
    }
    $inst swapMaster $new
    incr resized
  }
  set box [$inst getBBox]
  if {[$box xMax] < $mouth_x - $reach} {
    $inst setLocation [expr {$mouth_x - $reach / 2 - [$box getDX]}] [$box yMin]
    incr moved
  }
  $inst setDoNotTouch 1
}
puts "spine_drivers: $resized drivers made ${target_drive}, $moved moved to within [expr {$reach / $dbu}] um of the mouth at x = [expr {double($mouth_x) / $dbu}] um"

detailed_placement
check_placement -verbose
foreach inst $drivers {
  $inst setPlacementStatus FIRM
}

# The western halves themselves are held: with no row along the spine,
# repair can only hang a buffer on a half west of the mouth, ahead of the
# same 160 um of wire. In top-route-18 the halves that a BUFx12f drove fell
# from 301 after the clock tree's balance to 180 after global-route repair,
# the rest driven by a BUFx6f, BUFx8 or BUFx3 weaker than the driver behind.
set spine_nets 0
foreach inst $drivers {
  set net [[$inst findITerm Y] getNet]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr spine_nets
  }
}
puts "spine_drivers: $spine_nets western halves held against repair"

# Nets whose every load is a held buffer are held too, since repair stops
# (RSZ-3006) where it wants to buffer ahead of held loads
set held_nets 0
foreach inst $drivers {
  set net [[$inst findITerm A] getNet]
  if {$net == "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set held 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || ![$load isDoNotTouch]} {
      set held 0
      break
    }
  }
  if {$held} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "spine_drivers: [llength $drivers] drivers held, and $held_nets nets into them whose loads are all held"

set after [dict create]
set farthest 0
foreach inst $drivers {
  dict incr after [[$inst getMaster] getName]
  set gap [expr {$mouth_x - [[$inst getBBox] xMax]}]
  if {$gap > $farthest} {
    set farthest $gap
  }
}
puts "spine_drivers: after: $after; farthest driver [format %.1f [expr {double($farthest) / $dbu}]] um west of the mouth"
spine_slews after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(DBC_OUTPUT)
