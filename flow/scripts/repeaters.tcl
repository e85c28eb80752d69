# Long nets of the top: port buffers at the east edge and repeaters along
# the channels, fixed before timing repair and routing
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
read_constraints $::env(DBC_SDC)
source flow/scripts/row_slots.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spacing [expr {round($::env(DBC_REPEATER_SPACING) * $dbu)}]
set repeater [$db findMaster BUFx4f_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]

# Channel lines: the south channel's middle, the middle channel's centre
# and the east strip, taken from the partitions' places
foreach name {u_die_port0 u_die_port1 u_die_port2 u_die_port3} {
  set box($name) [[$block findInst $name] getBBox]
}
set south_y [expr {[$box(u_die_port2) yMin] / 2}]
set middle_x [expr {([$box(u_die_port0) xMax] + [$box(u_die_port1) xMin]) / 2}]
set middle_low [$box(u_die_port0) xMax]
set middle_high [$box(u_die_port1) xMin]
set east_low [$box(u_die_port1) xMax]
set east_x [expr {($east_low + [$die xMax]) / 2}]
set spine_low [$box(u_die_port2) yMax]
set spine_high [$box(u_die_port0) yMin]
set search [expr {15 * $dbu}]

proc center { iterm } {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "repeaters: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

proc port_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Way from a driver to the east edge: down to the south channel through
# the channel that the driver stands in, then east, then to the port
proc east_way { from to } {
  lassign $from x y
  lassign $to port_x port_y
  if {$x >= $::east_low} {
    return [list $from [list $::east_x $y] [list $::east_x $port_y] $to]
  }
  if {$x >= $::middle_low && $x <= $::middle_high} {
    set x $::middle_x
  }
  return [list $from [list $x $y] [list $x $::south_y] [list $::east_x $::south_y] [list $::east_x $port_y] $to]
}

# Points every spacing along a way, short of its end by half a spacing
proc way_points { way } {
  set points {}
  set travelled 0
  set next $::spacing
  set total 0
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    while {$next <= $travelled + $length && $next <= $total - $::spacing / 2} {
      set fraction [expr {double($next - $travelled) / $length}]
      lappend points [list [expr {round([lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1]))}]]
      set next [expr {$next + $::spacing}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $points
}

proc place_near { inst xy } {
  lassign $xy x y
  if {![row_slots_place $inst $x $y [expr {$y - $::search}] [expr {$y + $::search}] $::search]} {
    error "repeaters: no place for [$inst getName] near [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]"
  }
}

# The driver of the net into load, by its instance pin
proc driver_of { iterm } {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver == "NULL"} {
    error "repeaters: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
  }
  return $driver
}

# Repeaters ahead of the load pin, from the load back to the driver
set repeaters 0
proc repeat_to { load way {hold 1} } {
  set points [way_points $way]
  foreach point [lreverse $points] {
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $name] -buffer_name long_net_repeater
    set inst [[driver_of $load] getInst]
    if {![string match long_net_repeater* [$inst getName]]} {
      error "repeaters: no repeater found ahead of $name"
    }
    place_near $inst $point
    if {$hold} {
      lappend ::fixed $inst
    }
    set load [$inst findITerm A]
    incr ::repeaters
  }
}

row_slots_init $block
set fixed {}

# Output ports at the east edge: the partitions' scan outputs, wired
# straight to their ports until now, the top's own scan outputs behind
# their gates, and the APB read side. Each port gets a buffer beside it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(scan_out\[[0-9]+\]|apb_prdata\[[0-9]+\]|apb_pready|apb_pslverr)$} $name]} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [llength [$net getITerms]] != 1} {
    error "repeaters: port $name has no single driver"
  }
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] isBlock] || ![string match BUF* [[$driver_inst getMaster] getName]]} {
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$port_buffers]
    set inner [odb::dbNet_create $block port_buffer_net_$port_buffers]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    set buffer $driver_inst
    $buffer swapMaster $port_buffer_master
    $buffer setPlacementStatus PLACED
  }
  place_near $buffer [port_center $bterm]
  lappend ::fixed $buffer
  set load [$buffer findITerm A]
  repeat_to $load [east_way [center [driver_of $load]] [center $load]]
  # A top chain's output passes its gate beside the port, so the long run
  # is the chain's end ahead of the gate's data input: repeat that too.
  # Left to repair, it took the spine on M2 and read 336 ps at the ECO
  # (scan_out[43] on top-route-22). These repeaters are placed but not
  # held: the chain's last register also drives its functional loads, and
  # the global route's repair stops (RSZ-3006) when it would buffer a net
  # with a held repeater among its loads (top-route-23's first attempt).
  set gate [[driver_of $load] getInst]
  if {[string match scan_out_gate_* [$gate getName]]} {
    set data [$gate findITerm A]
    repeat_to $data [east_way [center [driver_of $data]] [center $data]] 0
  }
  incr port_buffers
}
puts "repeaters: $port_buffers output port buffers at the east edge"

proc branch { loads name xy } {
  set net [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create [ord::get_db_block] $::port_buffer_master $name]
  set inner [odb::dbNet_create [ord::get_db_block] ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $inner
  place_near $inst $xy
  lappend ::fixed $inst
  incr ::repeaters
  return $inst
}

# The inputs that reach all four partitions from the east edge: scan_en,
# test_mode and the partitions' scan inputs, which each reach the same
# chain of every partition. Found through the buffers on the port's net.
proc partition_loads { net } {
  set count 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        incr count
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $count
}
set tree_ports {scan_en test_mode}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]] && [partition_loads [$bterm getNet]] > 0} {
    lappend tree_ports [$bterm getName]
  }
}
puts "repeaters: repeated trunks for [llength $tree_ports] inputs: $tree_ports"

# Each of those inputs: its port buffer beside the port, then a trunk west
# along the south channel with a branch up the middle channel to the
# western partitions' pins, one up the east strip to the eastern
# partitions' pins, and the top's own loads, if any, behind a buffer at the
# foot of the west column. Without it, test_mode ran 153 um from a BUFx24
# by the east edge along the eastern spine, where no row lies, to a buffer
# in the middle channel, whose input read 379 ps at sign-off
# (top-signoff-8), and scan_in[6] reached the western partitions from a
# BUFx3 that timing-driven placement had put by the east edge, through
# 412 ps of wire: flat timing missed by 29.3 ps at the scan input of a
# western partition's register (top-route-14).
foreach tree_port $tree_ports {
  set bterm [$block findBTerm $tree_port]
  set port_buffer NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer == "NULL"} {
    error "repeaters: $tree_port has no port buffer"
  }
  set port_xy [port_center $bterm]
  $port_buffer swapMaster $port_buffer_master
  $port_buffer setPlacementStatus PLACED
  place_near $port_buffer $port_xy
  lappend ::fixed $port_buffer

  # Buffers that timing-driven placement hung on the net go first, so that
  # every load sits on the port buffer's net
  set tree {}
  set pending [list [[$port_buffer findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $inst ni $fixed} {
        lappend tree [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $tree] > 0} {
    remove_buffers {*}$tree
  }
  puts "repeaters: [llength $tree] placement buffers removed from $tree_port"
  set net [[$port_buffer findITerm Y] getNet]
  set loads(east) {}
  set loads(middle) {}
  set loads(top) {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    switch -glob [[$iterm getInst] getName] {
      u_die_port1 - u_die_port3 { lappend loads(east) $iterm }
      u_die_port0 - u_die_port2 { lappend loads(middle) $iterm }
      default { lappend loads(top) $iterm }
    }
  }
  if {[llength $loads(east)] != 2 || [llength $loads(middle)] != 2} {
    error "repeaters: $tree_port reaches [llength $loads(east)] eastern and [llength $loads(middle)] western partition pins"
  }

  set spine_middle [expr {($spine_low + $spine_high) / 2}]
  set middle_xy [list $middle_x [expr {$spine_low - 4 * $dbu}]]
  set foot_xy [list $middle_x $south_y]
  set west_xy [list [expr {[$box(u_die_port2) xMin] - 3 * $dbu}] $south_y]
  set east_xy [list $east_x $spine_middle]
  # Instance names take no brackets
  set tree_name [string map {[ _ ] {}} $tree_port]
  set middle_root [branch $loads(middle) ${tree_name}_middle $middle_xy]
  set east_root [branch $loads(east) ${tree_name}_east $east_xy]
  set foot_loads [list [$middle_root findITerm A]]
  if {[llength $loads(top)] > 0} {
    set top_root [branch $loads(top) ${tree_name}_west $west_xy]
    lappend foot_loads [$top_root findITerm A]
  }
  set foot [branch $foot_loads ${tree_name}_foot $foot_xy]
  # east_way runs from the foot to the port, and repeat_to wants the way
  # from the driver: reversed, else the repeaters zigzag along it
  repeat_to [$foot findITerm A] [lreverse [east_way $foot_xy $port_xy]]
  if {[llength $loads(top)] > 0} {
    repeat_to [$top_root findITerm A] [list $foot_xy $west_xy]
  }
  repeat_to [$middle_root findITerm A] [list $foot_xy $middle_xy]
  repeat_to [$east_root findITerm A] [list $port_xy [list $east_x [lindex $port_xy 1]] $east_xy]
}

puts "repeaters: $repeaters repeaters and branch buffers on the long nets"

# The bus drivers' nets are left to placement and repair. Removing the
# buffers that timing-driven placement hangs on them and holding the nets
# (commit d8c67d2, top-route-16) left 28 bus repeater inputs over
# Liberty's 320 ps after detailed routing, every one on a net that its
# BUFx12f bus driver drove alone and that the ECO could not mend, against
# 22 misses, nearly all mended by driver swaps, without it (top-route-14).
global_connect

# Repair must neither remove nor resize the fixed buffers: the floorplan's
# die port buffers and bus drivers, and those above. Supplies are joined
# first, since global_connect leaves a dont-touch instance alone.
foreach inst [$block getInsts] {
  if {[regexp {^(die_port_buffer|bus_driver)} [$inst getName]]} {
    lappend fixed $inst
  }
}
foreach inst $fixed {
  $inst setDoNotTouch 1
}
puts "repeaters: [llength $fixed] buffers held against repair"

# Nets whose every load is a held buffer or a port are held too, since
# repair stops (RSZ-3006) where it wants to buffer ahead of held loads.
# The die inputs' inner nets stay free for hold repair.
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    continue
  }
  set load_count 0
  set held 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr load_count
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$inst isDoNotTouch]} {
      set held 0
      break
    }
  }
  if {$load_count == 0} {
    set driver [$net getFirstOutput]
    set held [expr {[llength [$net getBTerms]] > 0 && $driver != "NULL" && [[$driver getInst] isDoNotTouch]}]
  }
  if {$held} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "repeaters: $held_nets nets between held buffers held as well"
write_db $::env(DBC_OUTPUT)
