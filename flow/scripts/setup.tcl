# Libraries, corners and checks shared by every stage
set platform $::env(DBC_PLATFORM)
set lib_dir $platform/lib/NLDM
set_thread_count 8
source $platform/liberty_suppressions.tcl

# Both corners by default. A timing view is written with one corner loaded,
# since with several the fast view takes the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(DBC_CORNERS)]} {
  set corners $::env(DBC_CORNERS)
}
set corner_process {slow SS fast FF typical TT}
define_corners {*}$corners
foreach vt {LVT SLVT} {
  foreach corner $corners {
    set process [dict get $corner_process $corner]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
}

# The SRAMs have only a typical view, read for both corners. Reading one
# file twice warns (STA-1140) but gives each corner its own library.
suppress_message STA 1140
foreach lib [split $::env(DBC_MACRO_LIBS)] {
  foreach corner $corners {
    read_liberty -corner $corner $lib
  }
}

# Hardened partitions, one view a corner
foreach corner $corners {
  set variable DBC_BLOCK_LIB_[string toupper $corner]
  if {[info exists ::env($variable)]} {
    read_liberty -corner $corner $::env($variable)
  }
}

# M5 straps, shared by the pin slots and the power grid. The partition
# halves the pitch (DBC_M5_PITCH) to keep its static drop within its share.
set grid_m5_width 0.12
set grid_m5_spacing 0.072
set grid_m5_pitch [expr {[info exists ::env(DBC_M5_PITCH)] ? $::env(DBC_M5_PITCH) : 5.4}]
set grid_m5_offset 0.3

proc read_stage_db { path } {
  read_db $path
  source $::platform/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_level_layers
  }
}

# Signal layers of the level; M8 and M9 carry only the top's power
proc set_level_layers { } {
  set top_layer $::env(DBC_MAX_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
}

# Any warning while the SDC is read (a name that matches nothing) stops the
# stage. So does any finding of check_setup (an unconstrained endpoint, an
# unclocked register, a loop) where DBC_SETUP_CHECK is "fail". The top
# reports them instead, because its scan outputs stay unconstrained until
# the chains are stitched.
proc read_constraints { sdc } {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "constraints: $sdc does not read cleanly"
  }
  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {!$clean && $::env(DBC_SETUP_CHECK) == "fail"} {
    error "constraints: check_setup reports the problems above"
  }
}

# DFFHQx4 has no scan twin. The fractional-drive cells are barred by the
# platform, and clock gates and latches are left as the RTL made them.
proc apply_dont_use { } {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_* */DFFLQ* */DFFASRHQN* */SDFL*}]
  set_dont_use [get_lib_cells {*/ICGx* */DHL* */DLL*}]

  # The hold buffers are barred with the other fractional cells, and hold
  # repair needs them in front of the SRAM inputs
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}

proc report_vt_share { } {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] != "CORE"} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "vt: %d SLVT of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]
}
