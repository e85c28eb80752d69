# Holds a level's database to the Vt and scan chain targets that sign-off does not measure
# Run: DBC_LEVEL=dbc_die_port|dbc_top DBC_INPUT=stage.odb [DBC_CHAIN_LIST=chains.txt] openroad -exit scripts/check_targets.tcl
read_db $::env(DBC_INPUT)
set level $::env(DBC_LEVEL)
set block [ord::get_db_block]
set failures 0

proc check { name ok detail } {
  if {$ok} {
    puts "check_targets: pass  $name ($detail)"
  } else {
    puts "check_targets: FAIL  $name ($detail)"
    incr ::failures
  }
}

# Vt share over the cells that sign-off counts: no taps, fill or decap
set cells 0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor
}
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
set mix {}
dict for {flavor count} $flavors {
  lappend mix "$flavor $count"
}
check "SLVT at most 32% of cells" [expr {$cells > 0 && $share <= 32.0}] \
  [format "%d SLVT of %d cells, %.1f%%; %s" $slvt $cells $share [join $mix {, }]]

# Scan chains, traced back from every scan output through the SI pins
proc driver_of { net } {
  if {$net == "NULL"} {
    return ""
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] == "INPUT"} {
      return [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

proc is_repeater { master } {
  return [regexp {^(BUF|INV|CKINV|HB)[^_]*_ASAP7} $master]
}

# Clock port behind a register, through buffers, inverters and clock gates
proc clock_source { net } {
  set seen {}
  while {1} {
    if {[dict exists $::clock_cache $net]} {
      set source [dict get $::clock_cache $net]
      break
    }
    lappend seen $net
    set driver [driver_of $net]
    if {$driver == ""} {
      set source ""
      break
    }
    lassign $driver kind object
    if {$kind == "port"} {
      set source $object
      break
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set source ""
      break
    }
  }
  foreach net $seen {
    dict set ::clock_cache $net $source
  }
  return $source
}
set clock_cache {}

proc first_stage { inst } {
  return [regexp {u_sync_[a-z_]+\.stage1\$} [$inst getName]]
}

# The scan output gate holds a scan output low in functional mode: its
# enable must come from the scan_en port through repeaters only
proc from_scan_enable { net } {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return 0
    }
    lassign $driver kind object
    if {$kind == "port"} {
      return [expr {$object == "scan_en"}]
    }
    set inst [$object getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Returns {start registers problem}, registers from scan-in to scan-out. The
# start is a scan input port, or a partition pin at the top.
proc trace_chain { net } {
  set registers {}
  set visited {}
  while {1} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return [list "" $registers "net [$net getName] has no driver"]
    }
    lassign $driver kind object
    if {$kind == "port"} {
      return [list $object [lreverse $registers] ""]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited [$inst getName]]} {
      return [list "" $registers "loops back at [$inst getName]"]
    }
    dict set visited [$inst getName] 1
    if {[string match SDFH* $master] && [[$object getMTerm] getName] == "QN"} {
      lappend registers $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {$master == "dbc_die_port"} {
      return [list "[$inst getName]/[[$object getMTerm] getName]" [lreverse $registers] ""]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2x* $master] && [string match scan_out_gate_* [$inst getName]]} {
      if {![from_scan_enable [[$inst findITerm B] getNet]]} {
        return [list "" $registers "output gate [$inst getName] is not enabled by scan_en"]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $registers "reaches $master [$inst getName]"]
    }
    if {$net == "NULL"} {
      return [list "" $registers "open SI or buffer input at [$inst getName]"]
    }
  }
}

set scan_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_registers [$inst getName] 0
  }
}

set outputs {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$term getName] -> index]} {
    lappend outputs [list $index $term]
  }
}
set outputs [lsort -integer -index 0 $outputs]

set own_chains {}
set partition_outputs {}
set longest 0
set chain_problems {}
set mixed {}
set first_stage_ends {}
foreach entry $outputs {
  lassign $entry index term
  lassign [trace_chain [$term getNet]] start registers problem
  set name "scan_out\[$index\]"
  if {$problem != ""} {
    lappend chain_problems "$name: $problem"
    continue
  }
  if {[string match u_die_port*/scan_out* $start]} {
    if {[llength $registers] > 0} {
      lappend chain_problems "$name: [llength $registers] top registers after $start"
    }
    lappend partition_outputs $start
    continue
  }
  if {![string match {scan_in\[*\]} $start]} {
    lappend chain_problems "$name: starts at $start"
    continue
  }
  if {[llength $registers] == 0} {
    lappend chain_problems "$name: no register between $start and the output"
    continue
  }
  set domains {}
  foreach inst $registers {
    dict incr scan_registers [$inst getName]
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source == ""} {
      set source "unclocked [$inst getName]"
    }
    dict set domains $source 1
  }
  if {[dict size $domains] != 1} {
    lappend mixed "$name: [dict keys $domains]"
  }
  if {[first_stage [lindex $registers end]]} {
    lappend first_stage_ends "$name: [[lindex $registers end] getName]"
  }
  set longest [expr {max($longest, [llength $registers])}]
  lappend own_chains [list $name $start [lindex [dict keys $domains] 0] $registers]
  puts [format "check_targets: chain %s from %s, %s, %d registers" $name $start \
    [lindex [dict keys $domains] 0] [llength $registers]]
}

set unchained {}
set doubled {}
dict for {name count} $scan_registers {
  if {$count == 0} {
    lappend unchained $name
  } elseif {$count > 1} {
    lappend doubled $name
  }
}
set inputs {}
foreach chain $own_chains {
  lappend inputs [lindex $chain 1]
}

check "every scan output traces back to a scan input" [expr {[llength $outputs] > 0 && [llength $chain_problems] == 0}] \
  "[llength $outputs] outputs, [llength $chain_problems] broken: [lrange $chain_problems 0 2]"
check "chains at most 500 flip-flops" [expr {[llength $own_chains] > 0 && $longest <= 500}] \
  "[llength $own_chains] chains, longest $longest"
check "every scan flip-flop on exactly one chain" [expr {[dict size $scan_registers] > 0 &&
  [llength $unchained] == 0 && [llength $doubled] == 0}] \
  "[dict size $scan_registers] flip-flops, [llength $unchained] on no chain [lrange $unchained 0 1], [llength $doubled] on two"
check "each chain has its own scan input" [expr {[llength $inputs] > 0 && [llength [lsort -unique $inputs]] == [llength $inputs]}] \
  "[llength [lsort -unique $inputs]] inputs for [llength $inputs] chains"
check "each chain within one clock domain" [expr {[llength $own_chains] > 0 && [llength $mixed] == 0}] \
  "[llength $mixed] mixed [lrange $mixed 0 1]"
check "no chain ends on a synchronizer's first stage" [expr {[llength $own_chains] > 0 && [llength $first_stage_ends] == 0}] \
  "[llength $first_stage_ends] [lrange $first_stage_ends 0 1]"

# Synchronizer first stages must exist where the RTL has them, or the check
# above would pass on names that no longer match
set stages 0
dict for {name count} $scan_registers {
  if {[regexp {u_sync_[a-z_]+\.stage1\$} $name]} {
    incr stages
  }
}

if {$level == "dbc_die_port"} {
  check "ten chains" [expr {[llength $own_chains] == 10}] "[llength $own_chains]"
  check "no synchronizer in the partition" [expr {$stages == 0}] "$stages first stages"
} else {
  check "synchronizer first stages found by name" [expr {$stages > 0}] "$stages first stages"

  # Partitions share scan_in[9:0] by broadcast and keep their own outputs
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "dbc_die_port"} {
      lappend partitions $inst
    }
  }
  set broadcast_problems {}
  foreach inst $partitions {
    for {set bit 0} {$bit < 10} {incr bit} {
      set iterm [$inst findITerm "scan_in\[$bit\]"]
      set start ""
      set inversions 0
      set net [$iterm getNet]
      while {$net != "NULL"} {
        set driver [driver_of $net]
        if {$driver == ""} {
          break
        }
        lassign $driver kind object
        if {$kind == "port"} {
          set start $object
          break
        }
        set master [[[$object getInst] getMaster] getName]
        if {![is_repeater $master]} {
          break
        }
        if {[regexp {^(INV|CKINV)} $master]} {
          incr inversions
        }
        set net [[[$object getInst] findITerm A] getNet]
      }
      if {$start != "scan_in\[$bit\]" || $inversions % 2 != 0} {
        lappend broadcast_problems "[$inst getName]/scan_in\[$bit\] from '$start'"
      }
      set out "[$inst getName]/scan_out\[$bit\]"
      if {[llength [lsearch -all -exact $partition_outputs $out]] != 1} {
        lappend broadcast_problems "$out reaches [llength [lsearch -all -exact $partition_outputs $out]] scan outputs"
      }
    }
  }
  check "four partitions on scan_in\[9:0\] by broadcast, each chain with its own scan output" \
    [expr {[llength $partitions] == 4 && [llength $broadcast_problems] == 0}] \
    "[llength $partitions] partitions, [llength $partition_outputs] partition outputs, problems [lrange $broadcast_problems 0 2]"
}

# The flow's chain list, where given, must match the traced shift order
if {[info exists ::env(DBC_CHAIN_LIST)] && $::env(DBC_CHAIN_LIST) != ""} {
  set listed {}
  set current ""
  set channel [open $::env(DBC_CHAIN_LIST)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^[0-9]+ \S+ (scan_out\[[0-9]+\])} $line -> current]} {
      dict set listed $current {}
    } elseif {[regexp {^  (\S+)} $line -> name] && $current != ""} {
      dict lappend listed $current $name
    }
  }
  close $channel
  set differ {}
  foreach chain $own_chains {
    lassign $chain name start domain registers
    set traced {}
    foreach inst $registers {
      lappend traced [$inst getName]
    }
    if {![dict exists $listed $name] || [dict get $listed $name] != $traced} {
      lappend differ $name
    }
  }
  check "traced chains match the flow's chain list" [expr {[dict size $listed] > 0 && [llength $differ] == 0}] \
    "[dict size $listed] listed, [llength $differ] differ [lrange $differ 0 2]"
} else {
  puts "check_targets: no chain list given, so the traced chains are not compared with the flow's"
}

if {$failures > 0} {
  puts "check_targets: FAIL, $failures of the checks above failed for $level"
  exit 1
}
puts "check_targets: PASS for $level"
