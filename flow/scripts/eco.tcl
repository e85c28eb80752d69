# Timing ECO on the routed database
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
set reports $::env(DBC_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Parasitics extracted in a session of their own, since extraction drops
# the router's patches. The SDC comes after them, so that the port budgets
# count from the register nearest the extracted mean.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DBC_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(DBC_SDC)
apply_dont_use
# Slew is mended to Liberty's limit. A margin of 310 ps was tried
# (top-signoff-9): the ECO then routed 151 nets again, and sign-off read
# 3 slew pins and 39 spacing faults, so it was withdrawn.
puts "\n=== eco, before repair ==="
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set hold_margin [expr {$::env(DBC_ECO_HOLD_MARGIN) * 1e-12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance misses"

# Signal nets that a router's DRC report names, for routing them again.
# Supply nets are left alone. A name that the database does not hold stops
# the stage.
proc eco_nets_in_drc_report { path } {
  if {![file readable $path]} {
    error "eco: no router report $path"
  }
  set block [ord::get_db_block]
  set channel [open $path]
  set nets {}
  set count 0
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net == "NULL"} {
        close $channel
        error "eco: router report $path names net $name, which is not in the database"
      }
      if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $channel
  return [list $count $nets]
}

# Router violations left by the stage before (DBC_PRIOR_DRC, its DRC
# report): with no timing miss, the ECO still routes again, with the wires
# of the signal nets in those violations destroyed. top-route-23's first ECO
# round ended with 63 violations, and its second round found no miss and
# did not route.
set prior_nets {}
set prior_violations 0
if {[info exists ::env(DBC_PRIOR_DRC)]} {
  lassign [eco_nets_in_drc_report $::env(DBC_PRIOR_DRC)] prior_violations prior_nets
  puts "eco: $prior_violations router violations before, on [llength $prior_nets] signal nets"
}

if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $electrical == 0 && $prior_violations == 0} {
  puts "eco: no miss, database unchanged"
  write_db $::env(DBC_OUTPUT)
  # The output's router report, empty, as the stage before left none
  close [open $reports/[file tail [file rootname $::env(DBC_OUTPUT)]]_drc.rpt w]
  exit
}

# Existing cells stay where they are. Only new and resized cells move, and
# only their nets are routed again.
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

if {[info exists ::env(DBC_ROUTE_RESERVE)]} {
  source flow/scripts/route_reserve.tcl
  set_route_reserve $::env(DBC_ROUTE_RESERVE)
}
global_route -start_incremental
if {$electrical > 0} {
  source flow/scripts/eco_slew.tcl
  eco_repair_slew $block
}
if {$hold_slack < $hold_margin} {
  repair_timing -hold -hold_margin $::env(DBC_ECO_HOLD_MARGIN) -max_buffer_percent 5
}
if {$setup_slack < 0} {
  repair_timing -setup -sequence "sizeup,swap,buffer,vt_swap" -skip_pin_swap
}
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $prior_nets {
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
if {[info exists ::eco_slew_nets]} {
  foreach net $::eco_slew_nets {
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells added, %d nets routed again" \
  [expr {[llength [$block getInsts]] - [dict size $masters]}] [llength $touched]]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/[file tail [file rootname $::env(DBC_OUTPUT)]]_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
write_db $::env(DBC_OUTPUT)
report_design_area
