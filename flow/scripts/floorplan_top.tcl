# Top floorplan: outline from the partition, four partitions around the
# spine, west-column macros, keep-out, pins, rows and taps
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_SYNTH_ODB)
read_constraints $::env(DBC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu { value } {
  return [expr {round($value * $::dbu)}]
}

proc microns { value } {
  return [expr {double($value) / $::dbu}]
}

# Largest value up to limit that lies on the grid at the given phase
proc snap_down { limit pitch phase } {
  set remainder [expr {($limit - $phase) % $pitch}]
  return [expr {$limit - $remainder}]
}

# Outline. The partition pins sit on M4 and M5 tracks of 0.048 um, so every
# partition origin is moved down onto that grid, which keeps each channel at
# or under its 10 um. A mirrored partition's pins count from its far edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "dbc_die_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "floorplan: expected four dbc_die_port instances, found [llength $partitions]"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]

set track [dbu 0.048]
set track_offset [dbu 0.012]
set west_column [dbu 72.0]
set east_strip [dbu 34.0]
set channel [dbu 10.0]
set north_channel [dbu 7.0]
set margin [dbu 0.54]
set keepout [dbu 30.0]

set west_x [snap_down $west_column $track 0]
set east_x [snap_down [expr {$west_x + $partition_width + $channel}] $track 0]
set south_phase [expr {(2 * $track_offset - $partition_height) % $track}]
set south_y [snap_down $channel $track $south_phase]
set north_y [snap_down [expr {$south_y + $partition_height + $channel}] $track 0]
set die_width [expr {$east_x + $partition_width + $east_strip}]
set die_height [expr {$north_y + $partition_height + $north_channel}]

puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um" \
  [microns $partition_width] [microns $partition_height] [microns $die_width] [microns $die_height]]
puts [format "floorplan: south channel %.3f um, spine %.3f um, north channel %.3f um, middle channel %.3f um, west column %.3f um, east strip %.3f um" \
  [microns $south_y] [microns [expr {$north_y - $south_y - $partition_height}]] [microns $north_channel] \
  [microns [expr {$east_x - $west_x - $partition_width}]] [microns $west_x] [microns $east_strip]]

initialize_floorplan -die_area "0 0 [microns $die_width] [microns $die_height]" \
  -core_area "[microns $margin] [microns $margin] [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_level_layers

# Partitions: dies 0 and 1 north, below the north channel, dies 2 and 3
# south, mirrored about the x axis so that their spine edges face the spine
set places [list \
  u_die_port0 $west_x $north_y R0 \
  u_die_port1 $east_x $north_y R0 \
  u_die_port2 $west_x $south_y MX \
  u_die_port3 $east_x $south_y MX]
foreach {name x y orient} $places {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "floorplan: no partition instance $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# West-column macros. The six ingest FIFO macros stand in two stacks of
# three, mirrored so that their pins face a 14 um channel between the stacks,
# east of the ingest logic and west of the fan-out at the spine mouth. The
# epoch table sits low in the column, beside the draw and grant pins, with
# its pins facing east.
set fifo_macros {}
set epoch_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend fifo_macros [$inst getName] }
    fakeregfile_32x46 { lappend epoch_macros [$inst getName] }
  }
}
if {[llength $fifo_macros] != 6 || [llength $epoch_macros] != 1} {
  error "floorplan: expected six fakeregfile_64x64 and one fakeregfile_32x46"
}

set fifo_width [dbu 8.36]
set fifo_height [dbu 28.0]
set fifo_channel [dbu 14.0]
set fifo_east [dbu 56.0]
set fifo_west_x [snap_down [expr {$fifo_east - 2 * $fifo_width - $fifo_channel}] $track 0]
set fifo_east_x [expr {$fifo_west_x + $fifo_width + $fifo_channel}]
set spine_middle [expr {($south_y + $partition_height + $north_y) / 2}]
# The macros' pins sit 0.108 um above their origin, so an origin on the
# 0.048 um grid puts them on M4 tracks. The stack's row pitch is the macro
# height rounded up to that grid: at a pitch of 28.0 um the upper two rows'
# pins fell 16 and 32 nm off the tracks (DRT-0418), and the detailed router
# then found no path beside the east stack (DRT-0255).
set fifo_pitch [expr {(($fifo_height + $track - 1) / $track) * $track}]
set fifo_bottom [snap_down [expr {$spine_middle - 3 * $fifo_pitch / 2}] $track 0]
set index 0
foreach name [lsort -dictionary $fifo_macros] {
  set inst [$block findInst $name]
  set row [expr {$index / 2}]
  set y [expr {$fifo_bottom + $row * $fifo_pitch}]
  if {$index % 2 == 0} {
    $inst setOrient MY
    $inst setLocation $fifo_west_x $y
  } else {
    $inst setOrient R0
    $inst setLocation $fifo_east_x $y
  }
  $inst setPlacementStatus FIRM
  incr index
}

set epoch [$block findInst [lindex $epoch_macros 0]]
$epoch setOrient MY
$epoch setLocation [snap_down [dbu 8.0] $track 0] [snap_down [dbu 14.0] $track 0]
$epoch setPlacementStatus FIRM

source flow/scripts/check_pin_grid.tcl
check_macro_pin_grid $block

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}

# Keep-out for the process monitor and thermal sensor: no cells, and no
# routing on M1 to M7
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
set keepout_blockage [odb::dbBlockage_create $block {*}$keepout_box]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_box
}

# The spine carries the bus alone, so it gets no cells and no rows, its
# crossing with the middle channel included, except in two repeater
# islands, one halfway along each pair of partitions. Rows elsewhere would
# put rails and straps across the bus where all of it has to pass.
#
# The islands. Each bus bit's western half runs from its driver at the
# spine's mouth to its repeater in the middle channel, about 160 um with no
# row on the way, and tapped by the western partitions' pins along the
# edge. On M2 such a half read up to 386 ps of slew at the repeater input
# against Liberty's 320 ps at SS, even from a BUFx16f, and the layer that
# a half takes is settled by global routing, which cannot give all 362
# halves the 362 tracks of M4 and M6 (record top_route, top-route-19). A
# repeater per bit in the western island cuts every half into two runs of
# about 80 um. The eastern half, from the middle-channel repeater along the
# eastern partitions' pins, is as long: flat timing of top-signoff-13 read
# up to 393 ps at the input cells behind the eastern partitions' far pins,
# which neither level's sign-off sees, since a partition's timing view has
# no slew limit on its pins. The eastern island cuts it the same way.
# Each island is 16.2 um long, centred on its partitions, with rows only in
# its middle: eight rows (2.16 um, the taps' 2 um halo around the
# partitions) stay clear along each partition edge, where the partitions'
# spine pins are reached.
set spine_low [expr {$south_y + $partition_height}]
set island_site [dbu 0.054]
set island_width [dbu 16.2]
set island_margin [dbu 2.16]
proc island_start { partition_x } {
  return [expr {$::margin + (($partition_x + $::partition_width / 2 - $::island_width / 2 - $::margin) / $::island_site) * $::island_site}]
}
set island_x0 [island_start $west_x]
set island_x1 [expr {$island_x0 + $island_width}]
set east_island_x0 [island_start $east_x]
set east_island_x1 [expr {$east_island_x0 + $island_width}]
set island_y0 [expr {$spine_low + $island_margin}]
set island_y1 [expr {$north_y - $island_margin}]
set spine_blockages [list \
  [list $west_x $spine_low $island_x0 $north_y] \
  [list $island_x1 $spine_low $east_island_x0 $north_y] \
  [list $east_island_x1 $spine_low [expr {$east_x + $partition_width}] $north_y] \
  [list $island_x0 $spine_low $island_x1 $island_y0] \
  [list $island_x0 $island_y1 $island_x1 $north_y] \
  [list $east_island_x0 $spine_low $east_island_x1 $island_y0] \
  [list $east_island_x0 $island_y1 $east_island_x1 $north_y]]
foreach box $spine_blockages {
  odb::dbBlockage_create $block {*}$box
}

# Rows that cross the keep-out or the spine are cut back to their edges
proc cut_rows_at { box } {
  lassign $box x0 y0 x1 y1
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$row_box xMin]
    set row_y [$row_box yMin]
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$row_x + int(ceil(double($x1 - $row_x) / $site_width)) * $site_width}]
    set right_sites [expr {($row_end - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create [ord::get_db_block] ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}
cut_rows_at $keepout_box
foreach box $spine_blockages {
  cut_rows_at $box
}

# Pins. West: command processor, dispatch, clock and reset. North and south:
# each die's pins in line with its partition's pins, which sit on the top's
# M5 tracks and clear of its straps, so that the wire through the port
# buffer runs straight across the channel. East: APB and scan, below the
# keep-out.
proc bus { name width } {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_edge_pin { name edge position } {
  set location_um [microns $position]
  switch $edge {
    west { place_pin -pin_name $name -layer M4 -location "0 $location_um" -pin_size {0.192 0.024} -force_to_die_boundary }
    east { place_pin -pin_name $name -layer M4 -location "[microns $::die_width] $location_um" -pin_size {0.192 0.024} -force_to_die_boundary }
    north { place_pin -pin_name $name -layer M5 -location "$location_um [microns $::die_height]" -pin_size {0.024 0.192} -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location "$location_um 0" -pin_size {0.024 0.192} -force_to_die_boundary }
  }
}

# Even spread on the M4 tracks of a west or east span, in the given order
# from the first end to the second
proc spread_pins { names edge from to } {
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set target [expr {$from + ($index + 0.5) * $step}]
    set track [expr {int(round(($target - $::track_offset) / double($::track)))}]
    place_edge_pin $name $edge [expr {$::track_offset + $track * $::track}]
    incr index
  }
}

set west_pins [concat cp_wr_valid cp_wr_ready [bus cp_wr_addr 16] [bus cp_wr_mask 32] [bus cp_wr_data 256] \
  clk rst_n cp_draw_valid cp_draw_ready [bus cp_draw_id 16] [bus cp_draw_dies 4] \
  disp_grant_valid [bus disp_grant_id 16]]
spread_pins $west_pins west [expr {$die_height - [dbu 2.0]}] [dbu 2.0]

# APB and scan keep to the foot of the east edge, so that their nets run
# west along the south channel and stay out of the spine
set east_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr scan_en test_mode [bus scan_in 18] [bus scan_out 48]]
spread_pins $east_pins east [dbu 2.0] [dbu 40.0]

# Die pins follow the partition pins of the same name
foreach {name x y orient} $places {
  set die [string index $name end]
  set edge [expr {$orient == "R0" ? "north" : "south"}]
  set inst [$block findInst $name]
  set used {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match die_* $pin_name]} {
      continue
    }
    set port "die${die}_[string range $pin_name 4 end]"
    if {[$block findBTerm $port] == "NULL"} {
      error "floorplan: no top port $port for $name/$pin_name"
    }
    set box [$iterm getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set slot [expr {int(round(($center - $track_offset) / double($track)))}]
    if {[dict exists $used $slot] || $track_offset + $slot * $track != $center} {
      error "floorplan: $name/$pin_name is off the top's M5 tracks or shares one"
    }
    dict set used $slot 1
    place_edge_pin $port $edge [expr {$track_offset + $slot * $track}]
  }
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] == "NONE"} {
    error "floorplan: pin [$term getName] has no place"
  }
}

# Top logic in the west column. Everywhere else the rows take buffers only
# (soft blockages), so that the channels, the island and the east strip hold
# just the repeaters and the pin buffers, and no net of the top's own logic
# has to cross the partitions.
set buffer_only [list \
  [list $island_x0 $island_y0 $island_x1 $island_y1] \
  [list $east_island_x0 $island_y0 $east_island_x1 $island_y1] \
  [list [expr {$west_x + $partition_width}] 0 $east_x $die_height] \
  [list $west_x 0 [expr {$die_width - $east_strip}] $south_y] \
  [list $west_x [expr {$north_y + $partition_height}] [expr {$die_width - $east_strip}] $die_height] \
  [list [expr {$die_width - $east_strip}] 0 $die_width [lindex $keepout_box 1]]]
foreach box $buffer_only {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# Rows around the macros, then taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Die port buffers. Every die port gets a buffer of its own, fixed in the
# channel beside its partition pin: north of dies 0 and 1, south of dies 2
# and 3. The port keeps the net that bears its name, and the partition pin
# moves to a new net. Outputs take an SLVT BUFx4f, because the die outputs'
# budget is the tightest at the top, and inputs an LVT BUFx2, which also
# holds the die inputs' hold margin.
source flow/scripts/row_slots.tcl
row_slots_init $block
set output_buffer [$db findMaster BUFx4f_ASAP7_75t_SL]
set input_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set reach [dbu 3.0]
set die_buffers 0
foreach {name x y orient} $places {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {$orient == "R0"} {
    set y_low [$box yMax]
    set y_high $die_height
    set y_near [$box yMax]
  } else {
    set y_low 0
    set y_high [$box yMin]
    set y_near [$box yMin]
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match die_* $pin_name]} {
      continue
    }
    set port_net [$iterm getNet]
    set buffer_name "die_port_buffer_${name}_$die_buffers"
    set net_name "die_port_net_${name}_$die_buffers"
    if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
      set buffer [odb::dbInst_create $block $output_buffer $buffer_name]
      set inner [odb::dbNet_create $block $net_name]
      $iterm disconnect
      $iterm connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $port_net
    } else {
      set buffer [odb::dbInst_create $block $input_buffer $buffer_name]
      set inner [odb::dbNet_create $block $net_name]
      $iterm disconnect
      $iterm connect $inner
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner
    }
    $port_net setDoNotTouch 1
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {![row_slots_place $buffer $pin_x $y_near $y_low $y_high $reach]} {
      error "floorplan: no place for the buffer of $name/$pin_name"
    }
    incr die_buffers
  }
}
global_connect
puts "floorplan: $die_buffers die port buffers in the north and south channels"

# Route plan for the eastern partitions' returns, enables and reset. They
# leave at the west end of their spine edge, and the router would take them
# along the spine, which the bus fills. A buffer on each, fixed at the foot
# of the middle channel, takes them down that channel and west along the
# south channel, as planned. The placer's wire estimate ignores the
# partitions, so only a fixed buffer settles the way such a net runs.
set planned_pins {^(rst_n|spine_enable|spine_err_inject|spine_ack_valid|spine_ack_version|spine_err_corrected|spine_err_uncorrected)(\[|$)}
foreach name {u_die_port1 u_die_port3} {
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net == "NULL" || ![regexp $planned_pins $pin]} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] -buffer_name route_plan
    } else {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list "$name/$pin"] -buffer_name route_plan
    }
  }
}

# Each buffer takes a slot of 20 sites (1.08 um) in the middle channel's
# width of the south channel, row by row from the south edge and each row
# from its east end. It starts two sites into the slot, so that timing
# repair can size it up to BUFx12f without an overlap.
set foot_x0 [expr {$west_x + $partition_width}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set foot_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $south_y && [$box xMin] < $east_x && [$box xMax] > $foot_x0} {
    lappend foot_rows [list [$box yMin] $row]
  }
}
set foot_rows [lsort -integer -index 0 $foot_rows]
set planned 0
foreach inst [$block getInsts] {
  if {![string match route_plan* [$inst getName]]} {
    continue
  }
  set placed 0
  foreach entry $foot_rows {
    lassign $entry row_y row
    set site_width [[$row getSite] getWidth]
    set slot [expr {20 * $site_width}]
    set origin [[$row getBBox] xMin]
    set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    set x [expr {$origin + ($east_x - $origin - $slot) / $site_width * $site_width}]
    while {!$placed && $x >= $foot_x0} {
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $slot > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$x + 2 * $site_width}] $row_y
        $inst setPlacementStatus FIRM
        dict lappend occupied $row_y [list $x [expr {$x + $slot}]]
        set placed 1
      }
      set x [expr {$x - $slot}]
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "floorplan: no slot for [$inst getName] at the foot of the middle channel"
  }
  incr planned
}
puts "floorplan: $planned return and control buffers at the foot of the middle channel"

# Bus repeaters for the eastern partitions. Each bus bit reaches all four
# partitions, about 300 um end to end, which no single driver serves. A
# repeater per bit, fixed in the middle channel beside the spine, drives
# the eastern pins, so that neither half of the net runs past 150 um. The
# eastern partitions' own valids get one as well.
# Repeaters take 20-site slots as above, alternately north and south of the
# spine and nearest to it first.
set bus_pins {^(spine_valid|spine_delta\[[0-9]+\])$}
set east_loads [dict create]
foreach name {u_die_port1 u_die_port3} {
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net != "NULL" && [regexp $bus_pins $pin]} {
      dict lappend east_loads [$net getName] "$name/$pin"
    }
  }
}
set bus_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $foot_x0 || [$box xMin] >= $east_x} {
    continue
  }
  if {[$box yMin] >= $north_y} {
    lappend bus_rows [list [expr {[$box yMin] - $north_y}] $row]
  } elseif {[$box yMax] <= $spine_low && [$box yMin] >= $south_y} {
    lappend bus_rows [list [expr {$spine_low - [$box yMax]}] $row]
  }
}
set bus_rows [lsort -integer -index 0 $bus_rows]
set bus_slots {}
foreach entry $bus_rows {
  set row [lindex $entry 1]
  set box [$row getBBox]
  set row_y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set slot [expr {20 * $site_width}]
  set origin [$box xMin]
  set start [expr {max($origin, $foot_x0)}]
  set x [expr {$origin + ($start - $origin + $site_width - 1) / $site_width * $site_width}]
  set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
  while {$x + $slot <= min([$box xMax], $east_x)} {
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $slot > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend bus_slots [list $x $row_y [$row getOrient] $site_width]
    }
    set x [expr {$x + $slot}]
  }
}
if {[dict size $east_loads] > [llength $bus_slots]} {
  error "floorplan: [dict size $east_loads] bus repeaters for [llength $bus_slots] slots in the middle channel"
}
set repeaters 0
dict for {net loads} $east_loads {
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -buffer_name bus_repeater
  lassign [split [lindex $loads 0] /] load_inst load_pin
  set driver [[[[$block findInst $load_inst] findITerm $load_pin] getNet] getFirstOutput]
  set inst [$driver getInst]
  if {![string match bus_repeater* [$inst getName]]} {
    error "floorplan: no repeater found for $net"
  }
  lassign [lindex $bus_slots $repeaters] x y orient site_width
  $inst setOrient $orient
  $inst setLocation [expr {$x + 2 * $site_width}] $y
  $inst setPlacementStatus FIRM
  incr repeaters
}
puts "floorplan: $repeaters bus repeaters in the middle channel beside the spine"

# Bus drivers at the spine's mouth. The western half of each bus net runs
# 160 um along the spine to its repeater, past the western partitions'
# pins, and a BUFx6f that repair put there left the repeater's input at
# 343 ps. Each bit gets a BUFx12f, fixed in the strip between the FIFO
# stacks and the mouth.
set bus_nets {}
foreach name {u_die_port0 u_die_port2} {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [regexp $bus_pins [[$iterm getMTerm] getName]]} {
      dict set bus_nets [$net getName] 1
    }
  }
}
set mouth_y [expr {($spine_low + $north_y) / 2}]
row_slots_init $block
set drivers 0
foreach net [dict keys $bus_nets] {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -buffer_name bus_driver
  set driver [[[$block findNet $net] getFirstOutput] getInst]
  if {![string match bus_driver* [$driver getName]]} {
    set driver NULL
    foreach iterm [[$block findNet $net] getITerms] {
      if {[string match bus_driver* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver == "NULL"} {
    error "floorplan: no bus driver found for $net"
  }
  if {![row_slots_place $driver [expr {$west_x - [dbu 1.5]}] $mouth_y \
      [expr {$spine_low - [dbu 30]}] [expr {$north_y + [dbu 30]}] [expr {$west_x - $fifo_east - [dbu 3.0]}]]} {
    error "floorplan: no place for the bus driver of $net at the spine's mouth"
  }
  incr drivers
}
puts "floorplan: $drivers bus drivers at the spine's mouth"

# Island repeaters. Each bit's net is cut at an island: the island
# repeater takes the pins east of the island's centre, the next repeater
# east included, and the net's driver keeps the pins west of it. In the
# western island the drivers are the bus drivers at the spine's mouth and
# the next repeater is the bit's middle-channel repeater; in the eastern
# island the drivers are the middle-channel repeaters. Bits go in edge
# order (their partition pin nearest the driver, west to east) row by row,
# so that neighbouring bits stand in neighbouring rows, and each row's
# repeaters are spread evenly along it. A bit with no pin east of the
# island's centre, such as the western partitions' own valids at the west
# end of their edge, needs none.
proc place_island_repeaters { driver_pattern partitions x0 x1 prefix } {
  set block [ord::get_db_block]
  set cx [expr {($x0 + $x1) / 2}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $::island_y0 && [$box yMax] <= $::island_y1 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set row_count [llength $rows]
  if {$row_count == 0} {
    error "floorplan: no rows in the island from x [microns $x0] um"
  }
  set bits {}
  foreach inst [$block getInsts] {
    if {![string match $driver_pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set edge_x {}
    set east 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set name [[$iterm getInst] getName]
      if {$name in $partitions && ($edge_x == {} || [$box xMin] < $edge_x)} {
        set edge_x [$box xMin]
      }
      if {[string match bus_repeater* $name] || ([$box xMin] + [$box xMax]) / 2 > $cx} {
        set east 1
      }
    }
    if {$edge_x == {}} {
      error "floorplan: [$inst getName] reaches no pin of $partitions"
    }
    if {$east} {
      lappend bits [list $edge_x [$net getName]]
    }
  }
  set bits [lsort -integer -index 0 $bits]
  set columns [expr {([llength $bits] + $row_count - 1) / $row_count}]
  set column_step [expr {($::island_width - [dbu 1.0]) / $columns}]
  row_slots_init $block
  set placed 0
  foreach entry $bits {
    set net [$block findNet [lindex $entry 1]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set inst_name [[$iterm getInst] getName]
      if {[string match bus_repeater* $inst_name] || ([$box xMin] + [$box xMax]) / 2 > $cx} {
        lappend loads "$inst_name/[[$iterm getMTerm] getName]"
      }
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -buffer_name $prefix
    lassign [split [lindex $loads 0] /] load_inst load_pin
    set repeater [[[[$block findInst $load_inst] findITerm $load_pin] getNet] getFirstOutput]
    if {$repeater == "NULL" || ![string match $prefix* [[$repeater getInst] getName]]} {
      error "floorplan: no island repeater found for [lindex $entry 1]"
    }
    lassign [lindex $rows [expr {$placed % $row_count}]] y0 y1
    set x [expr {$x0 + [dbu 0.5] + ($placed / $row_count + 0.5) * $column_step}]
    if {![row_slots_place [$repeater getInst] [expr {round($x)}] [expr {($y0 + $y1) / 2}] $y0 $y1 [dbu 1.0]]} {
      error "floorplan: no place in the island for the repeater of [lindex $entry 1]"
    }
    incr placed
  }
  puts [format "floorplan: %d island repeaters (%s) in %d rows from x %.3f to %.3f um, y %.3f to %.3f um" \
    $placed $prefix $row_count [microns $x0] [microns $x1] [microns $::island_y0] [microns $::island_y1]]
}
place_island_repeaters bus_driver* {u_die_port0 u_die_port2} $island_x0 $island_x1 bus_island
place_island_repeaters bus_repeater* {u_die_port1 u_die_port3} $east_island_x0 $east_island_x1 bus_island_east

# Macros inside the die and apart, none in the keep-out
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "floorplan: [$inst getName] lies outside the die"
  }
  if {[$box xMax] > [lindex $keepout_box 0] && [$box yMax] > [lindex $keepout_box 1]} {
    error "floorplan: [$inst getName] enters the keep-out"
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

write_db $::env(DBC_OUTPUT)
