# Signal wires too close to the partitions' clock trunk, routed again
#
# The trunk's rule asks the technology LEF's wide-metal spacing (0.072 um)
# on M4, M6 and M7, but the router held a net that it routed after the trunk
# only to the minimum: spine_delta[253] ran 0.048 um from part_clk_trunk on
# M4, which sign-off's routing check failed (top-signoff-20) while the
# router's own report read 0. Every signal net with a wire closer than the
# rule's spacing to a trunk wire on the same layer gets a rule of its own
# with that spacing, its wire is destroyed, and it is routed again. The
# stage fails if a net is still too close afterwards.
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
set block [ord::get_db_block]
set reports $::env(DBC_REPORTS)
file mkdir $reports

proc wire_boxes { net layers } {
  set boxes {}
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return $boxes
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[dict exists $layers $layer]} {
        lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Trunk wires and the rule's spacing on each layer where it exceeds the minimum
proc trunk_wires { block } {
  set layers [dict create]
  set trunks {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule == "NULL" || [$rule getName] != "trunk_rule"} {
      continue
    }
    lappend trunks $net
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] != "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule != "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
        dict set layers [$layer getName] [$layer_rule getSpacing]
      }
    }
  }
  set boxes {}
  foreach net $trunks {
    lappend boxes {*}[wire_boxes $net $layers]
  }
  set used [dict create]
  foreach box $boxes {
    set layer [lindex $box 0]
    dict set used $layer [dict get $layers $layer]
  }
  return [list $trunks $used $boxes]
}

proc nets_near_trunk { block } {
  lassign [trunk_wires $block] trunks layers trunk_boxes
  if {$trunks == {}} {
    error "trunk_space: no net carries trunk_rule"
  }
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $trunks $net] >= 0} {
      continue
    }
    set type [$net getSigType]
    if {$type == "POWER" || $type == "GROUND"} {
      continue
    }
    foreach box [wire_boxes $net $layers] {
      lassign $box layer x0 y0 x1 y1
      set spacing [dict get $layers $layer]
      foreach trunk $trunk_boxes {
        lassign $trunk trunk_layer tx0 ty0 tx1 ty1
        if {$trunk_layer != $layer} {
          continue
        }
        set dx [expr {max(0, max($tx0 - $x1, $x0 - $tx1))}]
        set dy [expr {max(0, max($ty0 - $y1, $y0 - $ty1))}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
          lappend near [list $net $layer [expr {max($dx, $dy)}] $x0 $y0]
          break
        }
      }
      if {[llength $near] > 0 && [lindex $near end 0] == $net} {
        break
      }
    }
  }
  return [list $near $layers]
}

set dbu [$block getDbUnitsPerMicron]
lassign [nets_near_trunk $block] near layers
foreach item $near {
  lassign $item net layer distance x y
  puts [format "trunk_space: %s %.3f um from the trunk on %s at %.3f %.3f um" \
    [$net getName] [expr {double($distance) / $dbu}] $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {$near == {}} {
  puts "trunk_space: no net closer to the trunk than its rule's spacing, database unchanged"
  write_db $::env(DBC_OUTPUT)
  exit
}

# A rule with the trunk's spacing and the default width on every routing layer
create_ndr -name trunk_clearance -spacing {M2:M7 *1} -width {M2:M7 *1}
set clearance [$block findNonDefaultRule trunk_clearance]
dict for {layer spacing} $layers {
  [$clearance getLayerRule [[ord::get_db_tech] findLayer $layer]] setSpacing $spacing
}

set_thread_count 14
if {[info exists ::env(DBC_ROUTE_RESERVE)]} {
  source flow/scripts/route_reserve.tcl
  set_route_reserve $::env(DBC_ROUTE_RESERVE)
}
global_route -start_incremental
foreach item $near {
  set net [lindex $item 0]
  assign_ndr -ndr trunk_clearance -net [$net getName]
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/trunk_space_drc.rpt -droute_end_iter 64 -verbose 1

set channel [open $reports/trunk_space_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  error "trunk_space: the router left $violations violations, see $reports/trunk_space_drc.rpt"
}

lassign [nets_near_trunk $block] still layers
if {$still != {}} {
  error "trunk_space: [llength $still] nets still closer to the trunk than its rule's spacing: [lmap item $still {[[lindex $item 0] getName]}]"
}
puts "trunk_space: [llength $near] nets routed again, none closer to the trunk than its rule's spacing"
write_db $::env(DBC_OUTPUT)
