# Clock insertion delay and skew at the port registers of a level after the clock tree, at one corner
# Run: DBC_LEVEL=... DBC_INPUT=cts.odb DBC_CORNER=slow|fast [DBC_SPEF=...] with the flow's DBC_ settings,
#   openroad -exit scripts/check_port_clocks.tcl
set level $::env(DBC_LEVEL)
set corner $::env(DBC_CORNER)
set ::env(DBC_CORNERS) $corner
source flow/scripts/setup.tcl
set_thread_count 2
read_stage_db $::env(DBC_INPUT)
set block [ord::get_db_block]
set failures 0

proc check { name ok detail } {
  if {$ok} {
    puts "check_port_clocks: pass  $name ($detail)"
  } else {
    puts "check_port_clocks: FAIL  $name ($detail)"
    incr ::failures
  }
}

proc finish { } {
  if {$::failures > 0} {
    puts "check_port_clocks: FAIL, $::failures of the checks above failed for $::level at $::corner"
    exit 1
  }
  puts "check_port_clocks: PASS for $::level at $::corner"
  exit 0
}

# A register straight on a clock port's net has no tree above it
set clock_ports {clk pclk}
set untreed 0
foreach name $clock_ports {
  set term [$block findBTerm $name]
  if {$term == "NULL"} {
    continue
  }
  foreach iterm [[$term getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr untreed
    }
  }
}
check "clock tree built" [expr {$untreed == 0}] "$untreed registers on a clock port's own net"

# Functional mode with propagated clocks, on extracted parasitics where given
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
if {[info exists ::env(DBC_SPEF)] && $::env(DBC_SPEF) != ""} {
  if {![file readable $::env(DBC_SPEF)]} {
    check "parasitics readable" 0 "$::env(DBC_SPEF)"
    finish
  }
  read_spef $::env(DBC_SPEF)
  set parasitics "extracted, $::env(DBC_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Port registers: those that capture from a data input or launch to a data output
set excluded {clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}
proc data_ports { ports } {
  set kept {}
  foreach port $ports {
    set name [get_name $port]
    set skip 0
    foreach pattern $::excluded {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $port
    }
  }
  return $kept
}
set registers {}
foreach pin [get_fanout -from [data_ports [all_inputs]] -endpoints_only -flat] {
  set inst [$pin instance]
  if {[regexp {^(SDFH|DFF)} [get_name [$inst cell]]]} {
    dict set registers [get_full_name $inst] 1
  }
}
foreach pin [get_fanin -to [data_ports [all_outputs]] -startpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [$pin instance]
  if {[regexp {^(SDFH|DFF)} [get_name [$inst cell]]]} {
    dict set registers [get_full_name $inst] 1
  }
}
check "port registers found" [expr {[dict size $registers] > 0}] "[dict size $registers] registers"
if {[dict size $registers] == 0} {
  finish
}

# Insertion of each register midway between its early and late arrival, by clock
set arrivals {}
set unreached {}
foreach name [dict keys $registers] {
  set pin [get_pins $name/CLK]
  set clocks [get_property $pin clocks]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early] ||
      abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unreached $name
    continue
  }
  dict lappend arrivals [get_name $clocks] [list $name [expr {($early + $late) / 2.0}] $early $late]
}
check "every port register reached by exactly one clock" [expr {[llength $unreached] == 0}] \
  "[llength $unreached] unreached [lrange $unreached 0 2]"
if {[dict size $arrivals] == 0} {
  finish
}

puts "check_port_clocks: $level at $corner, func mode, parasitics $parasitics"
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 1 $entries]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $entries]}]
  lassign [lindex $sorted 0] earliest_name earliest
  lassign [lindex $sorted end] latest_name latest
  set offset [expr {max($latest - $mean, $mean - $earliest)}]
  set first [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  set last [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]]
  puts [format "check_port_clocks: figure %s port_registers %d" $clock [llength $entries]]
  puts [format "check_port_clocks: figure %s insertion_mean_ps %.1f" $clock $mean]
  puts [format "check_port_clocks: figure %s insertion_min_ps %.1f (%s)" $clock $earliest $earliest_name]
  puts [format "check_port_clocks: figure %s insertion_max_ps %.1f (%s)" $clock $latest $latest_name]
  puts [format "check_port_clocks: figure %s skew_ps %.1f" $clock [expr {$latest - $earliest}]]
  puts [format "check_port_clocks: figure %s largest_offset_from_mean_ps %.1f" $clock $offset]
  puts [format "check_port_clocks: figure %s early_to_late_ps %.1f to %.1f" $clock $first $last]
}

# Arrival at each partition's clock pin, which the top's tree balances
# against the insertion that the partition views report
foreach inst [get_cells -quiet u_die_port*] {
  set pin [get_pins [get_full_name $inst]/clk]
  puts [format "check_port_clocks: figure %s_clk_pin_ps %.1f to %.1f" [get_full_name $inst] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# The documents set no figure for skew or insertion at the port registers,
# so these are reported and only an unmeasurable tree fails
finish
