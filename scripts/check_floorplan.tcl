# Holds a placed level and the flow's settings to the floorplan and scan targets
# Run: DBC_LEVEL=dbc_die_port|dbc_top DBC_INPUT=placed.odb DBC_MAX_LAYER=M6 openroad -exit scripts/check_floorplan.tcl
read_db $::env(DBC_INPUT)
set level $::env(DBC_LEVEL)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns { value } {
  return [expr {double($value) / $::dbu}]
}

proc check { name ok detail } {
  if {$ok} {
    puts "check_floorplan: pass  $name ($detail)"
  } else {
    puts "check_floorplan: FAIL  $name ($detail)"
    incr ::failures
  }
}

proc overlaps { box x0 y0 x1 y1 } {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Lowest routing level that a wire or via shape occupies
proc shape_level { box } {
  if {![$box isVia]} {
    return [[$box getTechLayer] getRoutingLevel]
  }
  set via [$box getTechVia]
  if {$via == "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getRoutingLevel]
}

# Routed wire shapes of a net as {level x0 y0 x1 y1}, segments and vias
proc wire_shapes { net } {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
      set previous {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] end-1 end]
      if {$previous == {}} {
        set previous $point
      }
      lassign $previous x0 y0
      lassign $point x1 y1
      lappend shapes [list $level [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      set previous $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via_level $level
      set level [[$decoder getLayer] getRoutingLevel]
      if {$previous != {}} {
        lassign $previous x y
        lappend shapes [list [expr {min($via_level, $level)}] $x $y $x $y]
      }
    } elseif {$op == $::odb::dbWireDecoder_RECT && $previous != {}} {
      # A patch is a small offset rectangle around the current point, whose
      # offsets the Tcl interface can't return, so the point stands for it
      lassign $previous x y
      lappend shapes [list $level $x $y $x $y]
    }
  }
  return $shapes
}

proc pin_box { name } {
  set term [$::block findBTerm $name]
  if {$term == "NULL"} {
    error "check_floorplan: no pin $name"
  }
  return [$term getBBox]
}

# Edge of the die that a pin touches
proc pin_edge { name } {
  set box [pin_box $name]
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

# Every pin matching one of the patterns lies on the given edge
proc check_side { patterns edge } {
  set count 0
  set wrong {}
  foreach term [$::block getBTerms] {
    set name [$term getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[pin_edge $name] != $edge} {
          lappend wrong $name
        }
        break
      }
    }
  }
  check "pins [join $patterns { }] on the $edge edge" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# Bits of a bus rise along the edge with their index
proc check_bit_order { bus width axis } {
  set last -1
  set ok 1
  for {set bit 0} {$bit < $width} {incr bit} {
    set box [pin_box "$bus\[$bit\]"]
    set position [expr {$axis == "x" ? [$box xMin] : [$box yMin]}]
    if {$position <= $last} {
      set ok 0
    }
    set last $position
  }
  check "$bus in bit order" $ok "$width bits along $axis"
}

# Target layers from the specification's limits, and the flow's setting
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {top_layer = "(M[0-9])"} $limits -> top_layer] ||
    ![regexp {top_supply_layer = "(M[0-9])"} $limits -> top_supply_layer]} {
  error "check_floorplan: no routing layers in signoff/$level.limits.toml"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
check "flow routes signals up to $top_layer" [expr {$::env(DBC_MAX_LAYER) == $top_layer}] \
  "the flow sets $::env(DBC_MAX_LAYER)"

set high_pins 0
set supply_pins_off 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      if {[$term getSigType] in {POWER GROUND}} {
        if {$pin_level != $supply_level} {
          incr supply_pins_off
        }
      } elseif {$pin_level > $top_level} {
        incr high_pins
      }
    }
  }
}
check "signal pins at or under $top_layer" [expr {$high_pins == 0}] "$high_pins above"
check "supply pins on $top_supply_layer" [expr {$supply_pins_off == 0}] "$supply_pins_off elsewhere"

set high_wires 0
set routed_nets 0
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          incr high_wires
        }
      }
    }
  } else {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
    set shapes [wire_shapes $net]
    if {$shapes != {}} {
      incr routed_nets
      lappend routed $shapes
    }
  }
}
foreach shapes $routed {
  foreach shape $shapes {
    if {[lindex $shape 0] > $top_level} {
      incr high_wires
    }
  }
}
check "no wire above the level's layers" [expr {$high_wires == 0}] \
  "$high_wires shapes, guides or routed segments above; $routed_nets nets routed"

# Scan: every flip-flop of the level has a scan twin, and the scan outputs
# of its own chains leave room for at most 500 flip-flops a chain. The chains
# themselves are traced by scripts/check_targets.tcl once stitched.
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
set scan_outputs 0
foreach term [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$term getName]]} {
    incr scan_outputs
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "dbc_die_port"} {
    lappend partitions $inst
  }
}
set chains [expr {$scan_outputs - 10 * [llength $partitions]}]
check "every flip-flop is a scan flip-flop" [expr {[llength $plain] == 0 && $flops > 0}] \
  "$flops SDFH, [llength $plain] without scan [lrange $plain 0 2]"
set per_chain [expr {$chains > 0 ? int(ceil(double($flops) / $chains)) : $flops}]
check "scan outputs for chains of at most 500 flip-flops" [expr {$chains > 0 && $per_chain <= 500}] \
  "$flops flip-flops over $chains scan outputs, $per_chain a chain; chains not traced here"

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

if {$level == "dbc_die_port"} {
  # Utilization: cells, taps and macros over the core
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_WELLTAP BLOCK}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  check "utilization near 52%" [expr {abs($utilization - 52.0) <= 5.0}] [format "%.1f%%" $utilization]

  # Replay macro row along the die edge
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  set names {}
  foreach entry $macros {
    lappend names [[[lindex $entry 1] getMaster] getName]
  }
  check "six fakeram_256x64 and no other macro" \
    [expr {[llength $macros] == 6 && [llength [lsearch -all -exact $names fakeram_256x64]] == 6}] "[llength $macros] macros"

  set row_ok 1
  set orient_ok 1
  set facing_ok 1
  set fixed_ok 1
  set channels {}
  set index 0
  foreach entry $macros {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax]} {
      set row_ok 0
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set fixed_ok 0
    }
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] != $expected} {
      set orient_ok 0
    }
    # Signal pins on the side that faces the pair's channel
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] == "SIGNAL"} {
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
      }
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pins_east [expr {$pins > 0 && $pin_x / $pins > $center}]
    if {$pins_east != ($index % 2 == 0)} {
      set facing_ok 0
    }
    if {$index % 2 == 1} {
      set west_box [[lindex $macros [expr {$index - 1}] 1] getBBox]
      lappend channels [microns [expr {[$box xMin] - [$west_box xMax]}]]
    }
    if {$index > 0 && $index % 2 == 0} {
      set previous_box [[lindex $macros [expr {$index - 1}] 1] getBBox]
      if {[$previous_box xMax] != [$box xMin]} {
        set row_ok 0
      }
    }
    incr index
  }
  set first_box [[lindex $macros 0 1] getBBox]
  set last_box [[lindex $macros end 1] getBBox]
  if {[$first_box xMin] != [$core xMin] || [$last_box xMax] != [$core xMax]} {
    set row_ok 0
  }
  check "macro row flush with the core's top, west and east edges, pairs back to back" $row_ok \
    [format "core %.3f to %.3f um" [microns [$core xMin]] [microns [$core xMax]]]
  check "macros fixed in place" $fixed_ok "placement status"
  check "pairs mirrored about the y axis (MY, R0)" $orient_ok "orientations west to east"
  check "macro pins face their pair's channel" $facing_ok "signal pin sides"

  set core_width [microns [$core dx]]
  set planned_channel [expr {($core_width - 100.32) / 3}]
  set channel_ok [expr {[llength $channels] == 3}]
  foreach width $channels {
    if {abs($width - $planned_channel) > 0.002 || $width < 14.0} {
      set channel_ok 0
    }
  }
  check "channels (core width - 100.32) / 3 and at least 14 um" $channel_ok \
    [format "%s um, planned %.3f" [join $channels { }] $planned_channel]

  set aspect [expr {$core_width / [microns [$core dy]]}]
  set row_limited [expr {$core_width < 142.32 + 0.054}]
  check "aspect about 1.6:1, or the width set by the macro row" [expr {abs($aspect - 1.6) <= 0.1 || $row_limited}] \
    [format "%.3f x %.3f um, %.2f:1%s" $core_width [microns [$core dy]] $aspect [expr {$row_limited ? ", width set by the row" : ""}]]

  # Pins by edge and in bit order
  check_side {clk rst_n spine_*} south
  check_side {die_*} north
  check_side {scan_*} east
  check_side {test_mode} east
  check_bit_order spine_delta 360 x
  check_bit_order die_tx_data 256 x
  set bus_start [[pin_box "spine_valid"] xMin]
  set controls_west 1
  foreach name {clk rst_n spine_enable spine_ack_valid {spine_ack_version[15]} {spine_err_uncorrected[1]}} {
    if {[[pin_box $name] xMax] >= $bus_start} {
      set controls_west 0
    }
  }
  check "other spine pins at the west end of the bus" $controls_west "west of spine_valid"
} else {
  set aspect [expr {$die_width / $die_height}]
  check "outline about 2:1" [expr {$aspect >= 1.8 && $aspect <= 2.4}] \
    [format "%.3f x %.3f um, %.2f:1" $die_width $die_height $aspect]

  # Partitions around the spine, the southern ones mirrored about x
  set placed {}
  foreach {name orient} {u_die_port0 R0 u_die_port1 R0 u_die_port2 MX u_die_port3 MX} {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "check_floorplan: no partition $name"
    }
    check "$name $orient" [expr {[$inst getOrient] == $orient}] "[$inst getOrient]"
    dict set placed $name [$inst getBBox]
  }
  set north_west [dict get $placed u_die_port0]
  set north_east [dict get $placed u_die_port1]
  set south_west [dict get $placed u_die_port2]
  set south_east [dict get $placed u_die_port3]
  set north_channel [microns [expr {[$die yMax] - max([$north_west yMax], [$north_east yMax])}]]
  check "north channel at most 7 um" \
    [expr {[$north_west yMax] == [$north_east yMax] && $north_channel > 0 && $north_channel <= 7.0}] \
    [format "%.3f um" $north_channel]
  set gaps [list \
    "south channel" [microns [expr {[$south_west yMin] - [$die yMin]}]] \
    "spine" [microns [expr {[$north_west yMin] - [$south_west yMax]}]] \
    "spine east" [microns [expr {[$north_east yMin] - [$south_east yMax]}]] \
    "middle channel" [microns [expr {[$north_east xMin] - [$north_west xMax]}]] \
    "middle channel south" [microns [expr {[$south_east xMin] - [$south_west xMax]}]]]
  foreach {name width} $gaps {
    check "$name at most 10 um" [expr {$width > 0 && $width <= 10.0}] [format "%.3f um" $width]
  }
  set west_column [microns [$north_west xMin]]
  set east_strip [microns [expr {[$die xMax] - [$north_east xMax]}]]
  check "west column about 72 um" [expr {abs($west_column - 72.0) <= 0.5}] [format "%.3f um" $west_column]
  check "east strip about 34 um" [expr {abs($east_strip - 34.0) <= 0.5}] [format "%.3f um" $east_strip]

  # West-column macros
  set macro_ok 1
  set regfiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeregfile_64x64 fakeregfile_32x46}} {
      incr regfiles
      if {[[$inst getBBox] xMax] > [$north_west xMin]} {
        set macro_ok 0
      }
    }
  }
  check "seven register files in the west column" [expr {$regfiles == 7 && $macro_ok}] "$regfiles found"

  # Keep-out in the north-east corner: a hard placement blockage, routing
  # obstructions on M1 to M7, and no cell, row, strap or route inside
  set keep_x0 [expr {[$die xMax] - round(30.0 * $dbu)}]
  set keep_y0 [expr {[$die yMax] - round(30.0 * $dbu)}]
  set keep_x1 [$die xMax]
  set keep_y1 [$die yMax]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1 &&
        ![$blockage isSoft]} {
      set covered 1
    }
  }
  check "keep-out is a hard placement blockage" $covered "30 x 30 um at the north-east corner"
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked_layers} {
      lappend missing $layer
    }
  }
  check "keep-out obstructs M1 to M7" [expr {[llength $missing] == 0}] "missing [join $missing { }]"
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      lappend intruders [$inst getName]
    }
  }
  check "no cell in the keep-out" [expr {[llength $intruders] == 0}] "[llength $intruders] [lrange $intruders 0 2]"
  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      incr rows_inside
    }
  }
  check "no row in the keep-out" [expr {$rows_inside == 0}] "$rows_inside rows"
  set shapes_inside 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[shape_level $box] <= 7 && [overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
          incr shapes_inside
        }
      }
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] <= 7 && [overlaps [$guide getBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr shapes_inside
      }
    }
  }
  # Routed segments may touch the keep-out's edge, but not enter it
  foreach shapes $routed {
    foreach shape $shapes {
      lassign $shape shape_level x0 y0 x1 y1
      if {$shape_level <= 7 && $x1 > $keep_x0 && $y1 > $keep_y0 && $x0 < $keep_x1 && $y0 < $keep_y1} {
        incr shapes_inside
      }
    }
  }
  check "no strap or route on M1 to M7 in the keep-out" [expr {$shapes_inside == 0}] "$shapes_inside shapes"

  # Spine, from the west column to the east strip: no rows, except in the
  # two repeater islands halfway along each pair of partitions, each at most
  # 16.2 um long and 2 um clear of each partition edge; the islands hold
  # only buffers (their repeaters and any that timing repair adds), taps and
  # fill
  set spine_y0 [$south_west yMax]
  set spine_y1 [$north_west yMin]
  set island_y0 [expr {$spine_y0 + 2 * $dbu}]
  set island_y1 [expr {$spine_y1 - 2 * $dbu}]
  set islands {}
  foreach partition [list $north_west $north_east] {
    set island_cx [expr {([$partition xMin] + [$partition xMax]) / 2}]
    # An island starts on the site grid (0.054 um) just west of its place
    lappend islands [list [expr {$island_cx - round(8.154 * $dbu)}] [expr {$island_cx + round(8.154 * $dbu)}]]
  }
  proc in_island { box islands y0 y1 } {
    foreach island $islands {
      lassign $island x0 x1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        return 1
      }
    }
    return 0
  }
  set spine_rows 0
  set stray_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![overlaps $box [$north_west xMin] $spine_y0 [$north_east xMax] $spine_y1]} {
      continue
    }
    incr spine_rows
    if {![in_island $box $islands $island_y0 $island_y1]} {
      incr stray_rows
    }
  }
  check "rows in the spine only in the repeater islands" [expr {$stray_rows == 0}] \
    "$spine_rows rows in the spine, $stray_rows outside the islands"
  set island_repeaters 0
  set stray_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [in_island $box $islands $island_y0 $island_y1]
    if {[string match bus_island* $name]} {
      if {$inside} {
        incr island_repeaters
      } else {
        lappend stray_cells $name
      }
    } elseif {[overlaps $box [$north_west xMin] $spine_y0 [$north_east xMax] $spine_y1]} {
      set master [[$inst getMaster] getName]
      if {!$inside || ![regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} $master]} {
        lappend stray_cells $name
      }
    }
  }
  check "spine cells only buffers or taps or fill in the islands" [expr {[llength $stray_cells] == 0}] \
    "$island_repeaters island repeaters, [llength $stray_cells] other cells [lrange $stray_cells 0 2]"

  # Pins by edge
  check_side {cp_* disp_* clk rst_n} west
  check_side {die0_* die1_*} north
  check_side {die2_* die3_*} south
  check_side {apb_* pclk presetn scan_* test_mode} east
  set past_keepout {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match die1_* $name] && [[$term getBBox] xMax] > $keep_x0} {
      lappend past_keepout $name
    }
    if {[pin_edge $name] == "east" && [[$term getBBox] yMax] > $keep_y0} {
      lappend past_keepout $name
    }
  }
  check "die 1 pins west of the keep-out, east pins below it" [expr {[llength $past_keepout] == 0}] \
    "[llength $past_keepout] [lrange $past_keepout 0 2]"
}

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures of the checks above failed for $level"
  exit 1
}
puts "check_floorplan: PASS for $level"
