# Flat timing of dbc_top with its four partitions, or of the partition alone, in one mode at one corner
# Run: sta -no_init -exit scripts/flat_timing.tcl with the DBC_ variables that scripts/checks.mk sets
set mode $::env(DBC_MODE)
set corner $::env(DBC_CORNER)
set scope $::env(DBC_SCOPE)
set partitions {u_die_port0 u_die_port1 u_die_port2 u_die_port3}

proc fail { message } {
  puts "flat_timing: FAIL, $message"
  exit 1
}

proc need_file { path } {
  if {$path == "" || ![file readable $path]} {
    fail "missing file '$path'"
  }
  return $path
}

# Libraries of the corner, as the flow reads them. Only this corner is
# loaded, because with several in one session a generated view or a clock
# latency can mix the slow corner into the fast one.
set lib_dir $::env(DBC_PLATFORM)/lib/NLDM
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}

# The SRAMs have only a typical view, derated by the SDC
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty [need_file $lib_dir/$macro.lib]
}

# Netlists
read_verilog [need_file $::env(DBC_PARTITION_NETLIST)]
set design dbc_die_port
if {$scope == "flat"} {
  read_verilog [need_file $::env(DBC_TOP_NETLIST)]
  set design dbc_top
}
sta::redirect_string_begin
set linked [link_design $design]
set messages [sta::redirect_string_end]
# Taps, fill and decap cells have no timing view and may stay black boxes
set unknown {}
foreach line [split $messages \n] {
  if {[regexp {module (\S+) not found} $line -> master]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend unknown $master
    }
  } elseif {[regexp {Warning|Error} $line]} {
    lappend unknown $line
  }
}
if {!$linked || [llength $unknown] > 0} {
  fail "$design does not link cleanly: [lrange [lsort -unique $unknown] 0 4]"
}

# Parasitics, the top's and one copy of the partition's for each instance
if {$scope == "flat"} {
  read_spef [need_file $::env(DBC_TOP_SPEF)]
  foreach partition $partitions {
    if {[get_cells $partition] == {}} {
      fail "no partition instance $partition in the top netlist"
    }
    read_spef -path $partition [need_file $::env(DBC_PARTITION_SPEF)]
  }
} else {
  read_spef [need_file $::env(DBC_PARTITION_SPEF)]
}
set reports $::env(DBC_REPORTS)
file mkdir $reports
set stem $reports/${scope}_${mode}_$corner
set misses {}

# Every driver of a net with a load must be annotated. A driver whose net has
# no load (an unused SRAM output or input port) has nothing to time. A
# driver that is only partly annotated passes only where its net holds a top
# port of DBC_ABUTTED_NETS: a die port that check_die_port_pins.tcl found
# joined to its partition pin by abutment, whose top net has no wire and so
# nothing to extract, while the partition's part of the net is annotated.
# On the revised floorplan every die port has its own buffer and wire, the
# list is empty, and no partly annotated driver passes.
set abutted_ports {}
if {$scope == "flat" && [info exists ::env(DBC_ABUTTED_NETS)] && $::env(DBC_ABUTTED_NETS) != ""} {
  set channel [open [need_file $::env(DBC_ABUTTED_NETS)]]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] != ""} {
      dict set abutted_ports [string map {\\ {}} [string trim $line]] 1
    }
  }
  close $channel
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $stem.annotation.txt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no count, see $stem.annotation.txt"
}
set unannotated {}
set dangling 0
set partial_abutted 0
set partial_other {}
set section ""
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set section unannotated
    continue
  } elseif {[regexp {^Found \d+ partially} $name]} {
    set section partial
    continue
  }
  if {$name == ""} {
    continue
  }
  if {$section == "partial"} {
    # A driver's line has one leading space; its unannotated loads follow
    # with two
    if {[string match "  *" $line]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin == "NULL" || $pin == ""} {
      fail "report_parasitic_annotation names '$name', which is not in the netlist"
    }
    set joined 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_top_level_port] &&
          [dict exists $abutted_ports [string map {\\ {}} [get_full_name $other]]]} {
        set joined 1
      }
    }
    $connected finish
    if {$joined} {
      incr partial_abutted
    } else {
      lappend partial_other $name
    }
    continue
  }
  if {$section != "unannotated"} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin == "NULL" || $pin == ""} {
    fail "report_parasitic_annotation names '$name', which is not in the netlist"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  if {$loads == 0} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
if {$dangling + [llength $unannotated] != $listed} {
  fail "read $dangling dangling and [llength $unannotated] loaded of $listed unannotated drivers"
}
if {$partial_abutted + [llength $partial_other] != $partial} {
  fail "read $partial_abutted abutted and [llength $partial_other] other of $partial partially annotated drivers"
}
puts "flat_timing: $listed unannotated drivers, $dangling of them without a load; $partial partially annotated, $partial_abutted of them on abutted die ports"
if {[llength $unannotated] > 0 || [llength $partial_other] > 0} {
  lappend misses "[llength $unannotated] unannotated drivers with loads ([lrange $unannotated 0 2]) and [llength $partial_other] partially annotated ([lrange $partial_other 0 2]) off the abutted die ports, see $stem.annotation.txt"
}

# Constraints of the mode, with propagated clocks once the trees are built
set ::clock_tree_built $::env(DBC_CLOCK_TREE_BUILT)
set sdc constraints/${design}_$mode.sdc
if {[info exists ::env(DBC_SDC)] && $::env(DBC_SDC) != ""} {
  set sdc $::env(DBC_SDC)
}
sta::redirect_string_begin
read_sdc [need_file $sdc]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {Warning|Error|WARNING|ERROR} $messages]} {
  fail "$sdc does not read cleanly"
}

# The top's SDC derates only the top's own macros. In the flat session the
# partitions' replay buffer macros take the derates that the partition's SDC
# gives them: their delays 10% either way, their setup and hold checks 10% more.
if {$scope == "flat"} {
  set replay_macros [get_lib_cells */fakeram_256x64]
  set_timing_derate -early 0.90 -cell_delay $replay_macros
  set_timing_derate -late 1.10 -cell_delay $replay_macros
  set_timing_derate -early 1.10 -cell_check $replay_macros
  set_timing_derate -late 1.10 -cell_check $replay_macros
}

# OpenSTA passes no rising edge through an ICG cell whose SE pin is held at
# 1, so in shift mode (test_mode at 1) the gated registers had no clock
# arrival and none of their paths was timed: 8,640 of 14,007 at the top.
# The clock arc of a gate is the same whether SE or ENA opens it, so the
# shift sessions hold SE at 0 and leave ENA free: every gated register is
# clocked, and the gates' enable checks come on top. DBC_KEEP_ICG_SE = 1
# leaves the gates as the SDC holds them (self-test only).
set icg_test_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend icg_test_pins [get_pins [get_full_name $cell]/SE]
}
if {$mode == "shift" && [llength $icg_test_pins] > 0 && \
    !([info exists ::env(DBC_KEEP_ICG_SE)] && $::env(DBC_KEEP_ICG_SE) == 1)} {
  set_case_analysis 0 $icg_test_pins
  puts "flat_timing: [llength $icg_test_pins] clock gates, SE held at 0"
} else {
  puts "flat_timing: [llength $icg_test_pins] clock gates, SE as the SDC holds it"
}

# Every register of the clock must have a clock arrival, or its paths go untimed
if {$::clock_tree_built} {
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {$clocks != "clk"} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || \
        abs($early) > 1e6 || abs($late) > 1e6} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked] > 0} {
    lappend misses "[llength $unclocked] registers of clk without a clock arrival ([lrange $unclocked 0 2])"
  }
}

# Slack over every path, then hold inside each partition
proc slack_figures { side } {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e10 || $worst < -1e10} {
    fail "no constrained $side path"
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns

# Slew limits on every pin, the partitions' own cells included. A
# partition's timing view sets no slew limit on its pins, so neither level's
# sign-off sees the slew that the top's wires bring to the cells behind
# them; only the flat netlist does.
set slew_violations [sta::max_slew_violation_count]
if {![string is integer -strict $slew_violations]} {
  fail "slew check gave no count ('$slew_violations')"
}
report_check_types -max_slew -violators -digits 1 > $stem.slew.txt
if {$slew_violations > 0} {
  set worst_slew_pin {}
  set worst_slew_slack {}
  set channel [open $stem.slew.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      if {$worst_slew_slack == {} || $slack < $worst_slew_slack} {
        set worst_slew_pin "$pin ($slew ps against $limit)"
        set worst_slew_slack $slack
      }
    }
  }
  close $channel
  if {$worst_slew_pin == {}} {
    fail "$slew_violations slew violations, but no violator line parsed in $stem.slew.txt"
  }
  lappend misses "$slew_violations pins over their slew limit, worst $worst_slew_pin, see $stem.slew.txt"
}

proc internal_hold { prefix } {
  set launch {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $prefix* [get_full_name $pin]]} {
      lappend launch $pin
    }
  }
  set capture {}
  foreach pin [all_registers -data_pins] {
    if {[string match $prefix* [get_full_name $pin]]} {
      lappend capture $pin
    }
  }
  if {$launch == {} || $capture == {}} {
    fail "no registers under '$prefix'"
  }
  set paths [find_timing_paths -path_delay min -from $launch -to $capture -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no hold path inside '$prefix'"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set lines [list "scope $scope" "mode $mode" "corner $corner" "clock_tree_built $::clock_tree_built" \
  [format "setup_wns %.1f" $setup_wns] [format "setup_tns %.1f" $setup_tns] \
  [format "hold_wns %.1f" $hold_wns] [format "hold_tns %.1f" $hold_tns] "slew_violations $slew_violations"]
if {$scope == "flat"} {
  foreach partition $partitions {
    lappend lines [format "hold_internal_$partition %.1f" [internal_hold $partition/]]
  }
} else {
  lappend lines [format "hold_internal %.1f" [internal_hold ""]]
}

# Mean clk arrival at the registers of each level, midway between early and
# late, to compare the top's tree with the partitions' own insertion
if {$::clock_tree_built} {
  set groups [expr {$scope == "flat" ? [concat top $partitions] : "partition"}]
  set sums {}
  set counts {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group [expr {$scope == "flat" ? "top" : "partition"}]
    if {[regexp {^(u_die_port[0-3])/} $name -> partition]} {
      set group $partition
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {$clocks != "clk" || ![string is double -strict $early] || ![string is double -strict $late] || \
        abs($early) > 1e6 || abs($late) > 1e6} {
      continue
    }
    set sum [expr {[dict exists $sums $group] ? [dict get $sums $group] : 0.0}]
    dict set sums $group [expr {$sum + ($early + $late) / 2.0}]
    dict incr counts $group
  }
  # Arrivals come in the session's time unit; the figure is printed in ps
  set unit_ps [expr {[sta::unit_scale time] / 1e-12}]
  foreach group $groups {
    if {[dict exists $counts $group]} {
      lappend lines [format "clock_arrival_${group}_ps %.1f" [expr {$unit_ps * [dict get $sums $group] / [dict get $counts $group]}]]
    } else {
      lappend misses "no clocked register in $group"
    }
  }
}

report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $stem.setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $stem.hold.txt
set channel [open $stem.figures w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "flat_timing: $line"
}

if {$setup_wns < 0 || $hold_wns < 0} {
  lappend misses [format "negative slack (setup %.1f ps, hold %.1f ps)" $setup_wns $hold_wns]
}
if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "flat_timing: miss, $miss"
  }
  fail "$scope $mode $corner"
}
puts "flat_timing: PASS $scope $mode $corner"
