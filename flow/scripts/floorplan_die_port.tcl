# Partition floorplan: outline, replay macro row, pins, rows and taps
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_SYNTH_ODB)
read_constraints $::env(DBC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr {double($value) / $::dbu}]
}

proc dbu { value } {
  return [expr {round($value * $::dbu)}]
}

# Cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set scan_master [$db findMaster SDFH${drive}_$suffix]
    set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core outline at 52% and 1.6:1, two rows inside the die on every side so
# that the outer rails get their vias. The width steps by one site. The
# height steps by 2.16 um, less the margin, so that the macros, flush with
# the core's top, have their M4 pins on tracks.
set utilization 0.52
set aspect 1.6
set margin 0.54
set site_width 0.054
set height_step 2.16
set macro_width 16.72
set macro_height 42.0
set macro_count 6
set row_width [expr {$macro_count * $macro_width}]
set min_channel 14.0

proc fit_height { area width } {
  return [expr {round(($area / $width + $::margin) / $::height_step) * $::height_step - $::margin}]
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {round((sqrt($core_area / $aspect) + $margin) / $height_step) * $height_step - $margin}]
set width [expr {round($core_area / $height / $site_width) * $site_width}]
if {$width < $row_width + 3 * $min_channel} {
  set width [expr {ceil(($row_width + 3 * $min_channel) / $site_width) * $site_width}]
  set height [fit_height $core_area $width]
}
set channel [expr {($width - $row_width) / 3}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%, channel %.3f um" \
  $cell_area $macro_area $width $height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($width * $height)}] $channel]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_level_layers

# Replay macro row along the die edge, flush with the core's top, west and
# east edges. Each pair is mirrored about the y axis so that both macros'
# pins face the channel between them, and neighbouring pairs abut back to back.
set replay_names {}
foreach inst $macros {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} {
    lappend replay_names [$inst getName]
  }
}
if {[llength $replay_names] != $macro_count || [llength $macros] != $macro_count} {
  error "floorplan: expected $macro_count fakeram_256x64 and no other macro, found [llength $macros] macros"
}

set macro_y [expr {$margin + $height - $macro_height}]
set index 0
foreach name [lsort -dictionary $replay_names] {
  set inst [$block findInst $name]
  set pair [expr {$index / 2}]
  set pair_x [expr {$margin + $pair * (2 * $macro_width + $channel)}]
  if {$index % 2 == 0} {
    $inst setOrient MY
    $inst setLocation [dbu $pair_x] [dbu $macro_y]
  } else {
    $inst setOrient R0
    $inst setLocation [dbu [expr {$pair_x + $macro_width + $channel}]] [dbu $macro_y]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  incr index
}

# Pin slots. North and south pins sit on free M5 tracks clear of the M5
# straps of the power grid, east pins on M4 tracks.
set strap_offset [expr {$margin + $grid_m5_offset}]
set strap_pitch $grid_m5_pitch
set strap_span [expr {2 * $grid_m5_width + $grid_m5_spacing}]
set pin_clearance 0.06

proc track_free { layer x } {
  if {$layer != "M5"} {
    return 1
  }
  set phase [expr {fmod($x - $::strap_offset, $::strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::strap_pitch}]
  }
  return [expr {$phase > $::strap_span + $::pin_clearance && $phase < $::strap_pitch - $::pin_clearance}]
}

# Spread pins in the given order between two points of an edge, each on
# the next free track at or after its even share of the span.
proc place_pins_along { names edge from to } {
  if {$edge == "north" || $edge == "south"} {
    set layer M5
    set track_offset 0.012
    set track_pitch 0.048
    set size {0.024 0.192}
  } else {
    set layer M4
    set track_offset 0.012
    set track_pitch 0.048
    set size {0.192 0.024}
  }
  set step [expr {($to - $from) / [llength $names]}]
  set last -1
  set index 0
  foreach name $names {
    set target [expr {$from + ($index + 0.5) * $step}]
    set track [expr {max(int(ceil(($target - $track_offset) / $track_pitch)), $last + 1)}]
    while {![track_free $layer [expr {$track_offset + $track * $track_pitch}]]} {
      incr track
    }
    set position [expr {$track_offset + $track * $track_pitch}]
    if {$position > $to} {
      error "floorplan: no room for pin $name on the $edge edge"
    }
    switch $edge {
      north { set location "$position $::die_height" }
      south { set location "$position 0" }
      east { set location "$::die_width $position" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set last $track
    incr index
  }
}

proc bus { name width } {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spine edge: returns, controls, clock and reset at the west end, then the
# bus in bit order with its valid and credit
set spine_controls [concat clk rst_n spine_enable [bus spine_err_inject 3] spine_ack_valid \
  [bus spine_ack_version 16] [bus spine_err_corrected 2] [bus spine_err_uncorrected 2]]
set spine_bus [concat spine_valid spine_credit [bus spine_delta 360]]
set spine_split 8.0
place_pins_along $spine_controls south 1.0 $spine_split
place_pins_along $spine_bus south $spine_split [expr {$die_width - 1.0}]

# Die edge: returns and credits at the west end, then the delta in the
# order of the protected word
set die_controls [concat die_rx_valid die_rx_nak [bus die_rx_version 16] die_tx_credit die_tx_valid]
set die_delta [concat [bus die_tx_data 256] [bus die_tx_mask 32] [bus die_tx_addr 16] [bus die_tx_version 16]]
place_pins_along $die_controls north 1.0 $spine_split
place_pins_along $die_delta north $spine_split [expr {$die_width - 1.0}]

# Scan on the east edge, below the macro row
set scan_pins [concat scan_en test_mode [bus scan_in 10] [bus scan_out 10]]
place_pins_along $scan_pins east 4.0 [expr {$macro_y - 4.0}]

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] == "NONE"} {
    error "floorplan: pin [$term getName] has no place"
  }
}

# Rows around the macros, then taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Macros inside the core, on the grid and apart
set core [$block getCoreArea]
foreach name $replay_names {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $name lies outside the core"
  }
  foreach other $replay_names {
    if {$other == $name} {
      continue
    }
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: $name overlaps $other"
    }
  }
}

write_db $::env(DBC_OUTPUT)
