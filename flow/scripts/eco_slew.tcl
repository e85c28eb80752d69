# Slew and capacitance repair on a routed database, with extracted
# parasitics loaded.
#
# repair_design has no parasitics for the nets that it makes on a routed
# database (EST-0027), so there it took a 1,500 um2 HB1xp67 for a 168 um
# cross-die net, legalisation moved it 96 um, and setup fell from +2.5 to
# -247 ps. The misses that are left after the global route's repair are
# long nets across the die, whose repeaters the legaliser had moved out of
# the spine and the partitions. Each such net is mended here by rule:
#
# - a net with pins or output ports on both sides of the middle channel
#   gets a BUFx12f in the channel, which drives those on the far side from
#   the driver;
# - otherwise a buffer or inverter that drives it is swapped for the x12f
#   buffer or x8 inverter of its threshold flavour;
# - otherwise a net whose driver is already an x12f, x16f or x24 buffer
#   gets a BUFx12f part of the way to its loads (eco_slew_way_point), or is
#   left as it is and listed (::eco_slew_left) where no row lies that way;
# - otherwise (a logic gate, a partition or a port drives it) a BUFx12f
#   beside the driver takes all its loads.
#
# A net that the flow keeps (dont_touch) only gets the stronger driver; a
# kept net that this can't mend is listed in ::eco_slew_left. The scan
# ports' nets are released first.
#
# Returns the instances added or swapped.

proc eco_slew_violators { } {
  set file [file join $::env(DBC_REPORTS) eco_slew.txt]
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    } elseif {[regexp {VIOLATED} $line]} {
      close $stream
      error "eco_slew: unparsed line in $file: $line"
    }
  }
  close $stream
  return $pins
}

# A pin's own position; a port's box centre
proc eco_slew_xy { object } {
  if {![catch {$object getInst} inst]} {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [$inst getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_slew_flavour { master_name } {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
    error "eco_slew: no threshold flavour in $master_name"
  }
  return $flavour
}

# A repeater's place on the way from a net's driver to its loads: the
# farthest point, in 1 um steps along the horizontal-first or the
# vertical-first path toward the loads' centroid and at most half that
# distance, that lies on a row and outside every macro, partition and hard
# placement blockage (wires pass over a macro; a soft blockage keeps only
# the global placer out). Returns {x y distance_dbu} or "" for none.
proc eco_slew_way_point { block net x0 y0 } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [eco_slew_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    return ""
  }
  set x1 [expr {$sum_x / $count}]
  set y1 [expr {$sum_y / $count}]
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set half [expr {($dx + $dy) / 2}]
  set step [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      lappend keepouts [$other getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set best ""
  set best_moved 0
  foreach order {xy yx} {
    for {set moved [expr {2 * $step}]} {$moved <= $half} {incr moved $step} {
      if {$order == "xy"} {
        set along_x [expr {min($moved, $dx)}]
        set along_y [expr {$moved - $along_x}]
      } else {
        set along_y [expr {min($moved, $dy)}]
        set along_x [expr {$moved - $along_y}]
      }
      set x [expr {$x0 + $sx * $along_x}]
      set y [expr {$y0 + $sy * $along_y}]
      set valid 0
      foreach row $rows {
        if {$x >= [$row xMin] && $x <= [$row xMax] && $y >= [$row yMin] && $y <= [$row yMax]} {
          set valid 1
          break
        }
      }
      foreach keepout $keepouts {
        if {!$valid} {
          break
        }
        if {$x >= [$keepout xMin] - $step && $x <= [$keepout xMax] + $step && $y >= [$keepout yMin] - $step && $y <= [$keepout yMax] + $step} {
          set valid 0
        }
      }
      if {$valid && $moved > $best_moved} {
        set best_moved $moved
        set best [list $x $y $moved]
      }
    }
  }
  if {$best_moved < 10 * $step} {
    return ""
  }
  return $best
}

proc eco_repair_slew { block } {
  set db [ord::get_db]
  set ::eco_slew_nets {}
  set ::eco_slew_left {}
  set pins [eco_slew_violators]
  # Nets of the violating pins
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin != ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set port [get_ports -quiet $name]
      if {$port == ""} {
        error "eco_slew: no pin or port $name"
      }
      set net [[sta::sta_to_db_port $port] getNet]
    }
    if {$net == "NULL"} {
      error "eco_slew: no net for $name"
    }
    dict set nets [$net getName] $net
  }
  puts "eco_slew: [llength $pins] violating pins on [dict size $nets] nets"

  # The middle channel: between the west partitions' east edge and the east
  # partitions' west edge
  set west_edge {}
  set east_edge {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "dbc_die_port"} {
      set box [$inst getBBox]
      lappend west_edge [$box xMax]
      lappend east_edge [$box xMin]
    }
  }
  set channel_x0 [tcl::mathfunc::min {*}$west_edge]
  set channel_x1 [tcl::mathfunc::max {*}$east_edge]
  if {$channel_x1 <= $channel_x0} {
    error "eco_slew: no middle channel"
  }
  set channel_x [expr {($channel_x0 + $channel_x1) / 2}]

  set changed {}
  # Names go on from an earlier round's
  set index 0
  foreach inst [$block getInsts] {
    if {[string match eco_slew_* [$inst getName]]} {
      incr index
    }
  }
  foreach net [$block getNets] {
    if {[string match eco_slew_net_* [$net getName]]} {
      incr index
    }
  }
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    set driver_bterm "NULL"
    if {$driver == "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
          set driver_bterm $bterm
        }
      }
      if {$driver_bterm == "NULL"} {
        error "eco_slew: net $name has no driver"
      }
      lassign [eco_slew_xy $driver_bterm] driver_x driver_y
    } else {
      lassign [eco_slew_xy $driver] driver_x driver_y
    }
    set driver_west [expr {$driver_x < $channel_x}]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [eco_slew_xy $iterm] x y
      if {($driver_west && $x > $channel_x1) || (!$driver_west && $x < $channel_x0)} {
        lappend far $iterm
      }
    }
    set far_ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lassign [eco_slew_xy $bterm] x y
        if {($driver_west && $x > $channel_x1) || (!$driver_west && $x < $channel_x0)} {
          lappend far_ports $bterm
        }
      }
    }
    # A net that the flow keeps (dont_touch: a port wired straight to a
    # partition pin) can't be split; only its driver can be swapped for a
    # stronger one. The scan ports are kept only from the global placement's
    # port buffering: their nets cross the die from the east edge, and the
    # ECO may split them.
    set kept [$net isDoNotTouch]
    if {$kept} {
      set scan_port 0
      foreach bterm [$net getBTerms] {
        if {[string match scan_* [$bterm getName]]} {
          set scan_port 1
        }
      }
      if {$scan_port && [$net getWire] != "NULL"} {
        $net setDoNotTouch 0
        set kept 0
      }
    }
    if {$kept} {
      set far {}
      set far_ports {}
    }
    if {[llength $far] + [llength $far_ports] > 0} {
      # A repeater in the middle channel for the far side, pins and ports
      set y 0
      foreach object [concat $far $far_ports] {
        lassign [eco_slew_xy $object] x object_y
        incr y $object_y
      }
      set y [expr {$y / ([llength $far] + [llength $far_ports])}]
      set flavour L
      set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$flavour] eco_slew_repeater_$index]
      $repeater setLocation $channel_x $y
      $repeater setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block eco_slew_net_$index]
      set named_port 0
      foreach bterm $far_ports {
        if {[$bterm getName] == [$net getName]} {
          set named_port 1
        }
      }
      if {!$named_port} {
        foreach iterm $far {
          $iterm disconnect
          $iterm connect $new_net
        }
        foreach bterm $far_ports {
          $bterm disconnect
          $bterm connect $new_net
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $new_net
      } else {
        # A port keeps the net that bears its name, so the driver and the
        # near pins move to the new net instead. Moved away, the port would
        # leave a net of its own name on the near side, and the written
        # netlist would drive the port from itself.
        foreach iterm [$net getITerms] {
          if {[lsearch -exact $far $iterm] < 0} {
            $iterm disconnect
            $iterm connect $new_net
          }
        }
        foreach bterm [$net getBTerms] {
          if {[lsearch -exact $far_ports $bterm] < 0} {
            $bterm disconnect
            $bterm connect $new_net
          }
        }
        [$repeater findITerm A] connect $new_net
        [$repeater findITerm Y] connect $net
      }
      lappend changed $repeater
      puts [format "eco_slew: %s: repeater in the middle channel for %d far pins and %d ports" $name [llength $far] [llength $far_ports]]
      incr index
      continue
    }
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$kept && ([regexp {^BUFx(12f|16f|24)_} $master] || ![regexp {^(BUF|HB|INV)} $master])} {
        lappend ::eco_slew_left $name
        puts "eco_slew: $name: a kept net driven by [$inst getName] $master, left unmended"
        continue
      }
      if {[regexp {^BUFx(12f|16f|24)_} $master]} {
        # A strong driver already: the wire's resistance sets the slew, so
        # the net gets a repeater part of the way to its loads (twice the
        # width and spacing on such nets, the spine's bus nets on M2, left
        # 87 routing violations that the detailed router did not clear)
        set point [eco_slew_way_point $block $net $driver_x $driver_y]
        if {$point == ""} {
          lappend ::eco_slew_left $name
          puts "eco_slew: $name: driver [$inst getName] is $master already and no row lies toward its loads, left unmended"
          continue
        }
        lassign $point x y moved
        set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] eco_slew_repeater_$index]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set far_net [odb::dbNet_create $block eco_slew_net_$index]
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $far_net
          }
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $far_net
        lappend changed $repeater
        puts [format "eco_slew: %s: driver %s is %s already, repeater %.1f um toward its loads" $name [$inst getName] $master [expr {$moved / 1000.0}]]
        incr index
        continue
      }
      if {[regexp {^(BUF|HB)} $master] && ![string match BUFx12f* $master] && ![string match BUFx16f* $master] && ![string match BUFx24* $master]} {
        set new [$db findMaster BUFx12f_ASAP7_75t_[eco_slew_flavour $master]]
        $inst swapMaster $new
        $inst setPlacementStatus PLACED
        lappend changed $inst
        puts "eco_slew: $name: driver [$inst getName] $master to [$new getName]"
        continue
      }
      if {[regexp {^INVx([0-9]+)} $master -> drive] && $drive < 8} {
        set new [$db findMaster INVx8_ASAP7_75t_[eco_slew_flavour $master]]
        $inst swapMaster $new
        $inst setPlacementStatus PLACED
        lappend changed $inst
        puts "eco_slew: $name: driver [$inst getName] $master to [$new getName]"
        continue
      }
    }
    if {$kept} {
      lappend ::eco_slew_left $name
      puts "eco_slew: $name: a kept net, left unmended"
      continue
    }
    # A buffer beside the driver takes every load
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] eco_slew_buffer_$index]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    set load_net [odb::dbNet_create $block eco_slew_net_$index]
    set named_port 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [$bterm getName] == [$net getName]} {
        set named_port 1
      }
    }
    if {!$named_port} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $load_net
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT"} {
          $bterm disconnect
          $bterm connect $load_net
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $load_net
    } else {
      # The port keeps the net of its name, and the driver moves
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $load_net
        }
      }
      [$buffer findITerm A] connect $load_net
      [$buffer findITerm Y] connect $net
    }
    lappend changed $buffer
    puts "eco_slew: $name: buffer beside its driver"
    incr index
  }
  return $changed
}
