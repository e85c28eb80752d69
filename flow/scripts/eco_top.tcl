# Timing ECO of the top: the shared ECO, with hold buffers on scan inputs
# ahead of its hold repair, and its detailed route on 14 threads.
#
# At global route the shared hold repair made no move for a scan input in
# the fan-out 34.9 ps short of hold, whose clock arrived late through a
# leaf net that ran round the ingest FIFO macros (see groute_top.tcl). A
# scan input has the shift cycle's setup margin, over 1 ns at SS, so a hold
# buffer on its own branch costs no path anything. Before each hold repair,
# every scan input still under the ECO's hold margin gets one HB4xp67 in
# front of it, up to four in a row. The ECO places the new cells and routes
# their nets with the rest of its changes.
proc eco_scan_hold_buffers { } {
  # get_property gives slack in the libraries' unit, ps
  set hold_margin $::env(DBC_ECO_HOLD_MARGIN)
  set buffers 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set short {}
    foreach pin [get_pins -hierarchical */SI] {
      set slack [get_property $pin slack_min]
      if {$slack != "INF" && $slack < $hold_margin} {
        lappend short [get_full_name $pin]
      }
    }
    if {$short == {}} {
      break
    }
    foreach pin $short {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] -buffer_name scan_hold
      incr buffers
    }
  }
  puts "eco_top: $buffers hold buffers on scan inputs"
}

# Register-file data inputs. The shared hold repair left
# u_epoch_table.u_regfile.u_macro/wdata_in[21] at -2.9 ps on the ECO's
# extraction and reported it mended with no cell added, and sign-off read
# -2.6 ps at FF (top-signoff-16; wdata_in[25] read +0.4 ps on
# top-signoff-15). Before each hold repair, every register-file input still
# under the ECO's hold margin, with over 100 ps of setup slack, gets one
# HB4xp67 in front of it, up to four in a row.
proc eco_macro_hold_buffers { } {
  # get_property gives slack in the libraries' unit, ps
  set hold_margin $::env(DBC_ECO_HOLD_MARGIN)
  set setup_room 100
  set buffers 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set short {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]] {
      if {[get_property $pin direction] != "input" || [get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      set room [get_property $pin slack_max]
      if {$slack != "INF" && $slack < $hold_margin && ($room == "INF" || $room > $setup_room)} {
        lappend short [get_full_name $pin]
      }
    }
    if {$short == {}} {
      break
    }
    foreach pin $short {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] -buffer_name macro_hold
      incr buffers
    }
  }
  puts "eco_top: $buffers hold buffers on register-file inputs"
}

rename repair_timing eco_top_repair_timing
proc repair_timing { args } {
  if {[lsearch -exact $args -hold] >= 0} {
    eco_scan_hold_buffers
    eco_macro_hold_buffers
  }
  eco_top_repair_timing {*}$args
}

# The ECO's detailed route runs alone, like the top's first one, on 14
# threads (see droute_top.tcl); the shared script sets eight.
#
# It can stop with DRT-1231, a pin without an access point, on a net that
# the ECO did not touch, once new cells stand beside that pin
# (top-route-23: u_ingest.filtered_data[151]$_DFF_P_/SI). The pins are
# read from the stage's log, their nets' wires are destroyed, so that the
# router routes them again with the changed nets, and the route is run
# again, at most three more times.
proc eco_top_pins_without_access { } {
  set log [file rootname $::env(DBC_OUTPUT)].log
  if {![file readable $log]} {
    error "eco_top: no log $log to read the DRT-1231 pins from"
  }
  set channel [open $log]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}
rename detailed_route eco_top_detailed_route
proc detailed_route { args } {
  set_thread_count 14
  set block [ord::get_db_block]
  set done {}
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  set again 0
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {eco_top_detailed_route {*}$args} message]} {
      # Violations left: the wires of their signal nets are destroyed and
      # the route is run again, once (see eco_nets_in_drc_report in eco.tcl)
      lassign [eco_nets_in_drc_report $report] count nets
      puts "eco_top: detailed route ends with $count violations on [llength $nets] signal nets"
      if {$count == 0 || $again > 0 || $nets == {}} {
        return
      }
      incr again
      foreach net $nets {
        set wire [$net getWire]
        if {$wire != "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      puts "eco_top: wires of [llength $nets] nets destroyed, detailed route again"
      incr attempt -1
      continue
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set fresh {}
    foreach pin [eco_top_pins_without_access] {
      if {$pin ni $done} {
        lappend fresh $pin
      }
    }
    if {$fresh == {}} {
      error "eco_top: DRT-1231 again with no new pin in the log"
    }
    foreach pin $fresh {
      lappend done $pin
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst == "NULL"} {
        error "eco_top: no instance for DRT-1231 pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco_top: DRT-1231 on $pin, wire of [$net getName] destroyed, detailed route again"
    }
  }
  error "eco_top: detailed route still stops with DRT-1231 after four attempts"
}

# The ECO's incremental global route keeps the M6 reserve over the register
# files that the first global route had (macro_grid_reserve.tcl).
source flow/scripts/macro_grid_reserve.tcl

source flow/scripts/eco.tcl
