# Global route of the top: the shared stage, with a quarter of M6's clear
# capacity over the register files held back (macro_grid_reserve.tcl), then
# hold buffers on scan inputs that it left under the hold margin.
#
# The shared stage's hold repair stopped at -34.9 ps on a scan input in the
# fan-out (u_fanout.spine_delta[286]/SI), fed from a register whose QN has
# 264 ps of setup slack: the clock net to the capturing register's leaf
# buffer ran round the east stack of ingest FIFO macros, 43 ps of wire at
# the fast corner. The repair reported no move for it, with and without
# -allow_setup_violations (top-route-20). A scan input has the shift
# cycle's setup margin, over 1 ns at SS, so a hold buffer on its own branch
# costs no path anything: each pass puts one HB4xp67 before every scan
# input still under the margin, up to four in a row.
source flow/scripts/macro_grid_reserve.tcl
source flow/scripts/groute.tcl

read_constraints $::env(DBC_SDC)
estimate_parasitics -global_routing
# get_property gives slack in the libraries' unit, ps, as the margin is
set hold_margin $::env(DBC_HOLD_MARGIN)
set scan_hold_buffers 0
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
    incr scan_hold_buffers
  }
  detailed_placement
  estimate_parasitics -global_routing
}
puts "\n=== global route, scan-input hold buffers ==="
puts "groute_top: $scan_hold_buffers hold buffers on scan inputs in $pass passes"
if {$scan_hold_buffers > 0} {
  global_route -start_incremental
  detailed_placement -max_displacement {1500 300}
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_hold.rpt
  estimate_parasitics -global_routing
  check_placement -verbose
  write_guides [file rootname $::env(DBC_OUTPUT)].guide
  write_db $::env(DBC_OUTPUT)
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/groute_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/groute_hold.txt
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Clock nets whose guides run more than 10 um outside their pins' box: a
# clock net sent round a macro stack clocks its registers late (record
# top_route, top-route-21). Reported for the record, not repaired here.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set detours {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "CLOCK" || [llength [$net getITerms]] < 2} {
    continue
  }
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 == {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set outside 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set outside [expr {max($outside, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
  }
  if {$outside > 10 * $units} {
    lappend detours [list [$net getName] [expr {double($outside) / $units}]]
  }
}
set detours [lsort -real -decreasing -index 1 $detours]
puts "groute_top: [llength $detours] clock nets with guides over 10 um outside their pins' box[expr {[llength $detours] > 0 ? ", worst: [lrange $detours 0 4]" : ""}]"
