# Clock balance between the top's registers and the partitions', on
# global-route parasitics
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
set block [ord::get_db_block]

# Clock buffers with their sinks. Where the tree's branch points fall on a
# stack of register files, legalisation puts the buffer on the channel's
# side of the stack, and its net must cross the stack to every sink. Over
# the east ingest FIFO stack that crossing competes with the FIFO's 360
# read-data bits on M6, and global routing sent clknet_5_27 round the
# stack's end, 30 to 40 um outside its pins' box, so its 100 or so port
# registers were clocked 40 to 65 ps after the others (record top_route,
# top-route-21 and top-route-22). A clock buffer whose sinks all lie
# across a stack from it moves to its sinks' centroid, so that only its
# input, one wire, crosses the stack, nearer its parent. The tree's dummy
# loads (clkload*) stand beside their driver and are left out of the sinks,
# since one of them kept clkbuf_5_24__f_clk_regs east of the east stack
# with all six of its leaf buffers west of it, and three cp input registers
# were clocked 49 ps after the port registers' mean (top-signoff-20). They
# move with their driver.
proc clock_buffers_to_sinks { block } {
  set stacks [dict create]
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $stacks $key]} {
      lassign [dict get $stacks $key] y0 y1
      dict set stacks $key [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set stacks $key [list [$box yMin] [$box yMax]]
    }
  }
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output == "NULL" || ![string match clkbuf_* [[$output getInst] getName]]} {
      continue
    }
    set driver [$output getInst]
    set box [$driver getBBox]
    set driver_x0 [$box xMin]
    set driver_x1 [$box xMax]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks 0
    set sum_x 0
    set sum_y 0
    set sinks_x0 {}
    set sinks_x1 {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] == $driver} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr sinks
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set sinks_x0 [expr {$sinks_x0 == {} ? [$box xMin] : min($sinks_x0, [$box xMin])}]
      set sinks_x1 [expr {$sinks_x1 == {} ? [$box xMax] : max($sinks_x1, [$box xMax])}]
    }
    if {$sinks == 0} {
      continue
    }
    dict for {span ys} $stacks {
      lassign $span stack_x0 stack_x1
      lassign $ys stack_y0 stack_y1
      if {$driver_y < $stack_y0 || $driver_y > $stack_y1} {
        continue
      }
      if {($driver_x1 <= $stack_x0 && $sinks_x0 >= $stack_x1) || ($driver_x0 >= $stack_x1 && $sinks_x1 <= $stack_x0)} {
        $driver setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        $driver setPlacementStatus PLACED
        foreach load $loads {
          $load setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
          $load setPlacementStatus PLACED
        }
        lappend moved [$driver getName]
        break
      }
    }
  }
  if {$moved != {}} {
    detailed_placement
  }
  puts "balance: [llength $moved] clock buffers moved across a register-file stack to their sinks: $moved"
}
clock_buffers_to_sinks $block

# The tree stage balances on placement estimates. The partitions' clock
# pins hang on a trunk with a 150 um branch, which runs longer once routed,
# so the trunk's sides and the two register groups are compared again here.
# The top's register tree gets more buffers ahead of its root where the
# partitions' registers are later than the advance allows, and the trunk
# where they are earlier.
read_constraints $::env(DBC_SDC)
if {[info exists ::env(DBC_ROUTE_RESERVE)]} {
  source flow/scripts/route_reserve.tcl
  set_route_reserve $::env(DBC_ROUTE_RESERVE)
}
pin_access
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(DBC_SDC)

set view [read [open $::env(DBC_BLOCK_LIB_SLOW)]]
regexp {min_clock_tree_path;[^\}]*values\("([0-9.]+)"\)} $view -> internal_min
regexp {max_clock_tree_path;[^\}]*values\("([0-9.]+)"\)} $view -> internal_max
set internal(slow) [expr {($internal_min + $internal_max) / 2 * 1e-12}]
set view [read [open $::env(DBC_BLOCK_LIB_FAST)]]
regexp {min_clock_tree_path;[^\}]*values\("([0-9.]+)"\)} $view -> internal_min
regexp {max_clock_tree_path;[^\}]*values\("([0-9.]+)"\)} $view -> internal_max
set internal(fast) [expr {($internal_min + $internal_max) / 2 * 1e-12}]

# Mean register latency of the partitions less that of the top, in ps
proc register_gap { corner } {
  set top_sum 0.0
  set top_count 0
  set block_sum 0.0
  set block_count 0
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock != "clk"} {
      continue
    }
    dict for {pin corners} $pins {
      set cell [[[$pin instance] cell] name]
      set latency [dict get $corners $corner]
      if {$cell == "dbc_die_port"} {
        set block_sum [expr {$block_sum + $latency + $::internal($corner)}]
        incr block_count
      } elseif {![string match fake* $cell]} {
        set top_sum [expr {$top_sum + $latency}]
        incr top_count
      }
    }
  }
  if {$block_count == 0 || $top_count == 0} {
    error "balance: no partition or no top register on clk"
  }
  return [expr {($block_sum / $block_count - $top_sum / $top_count) * 1e12}]
}

# The partitions' trunk sides again, on global-route parasitics
source flow/scripts/partition_clock.tcl
partition_clock_balance_sides $block \
  {global_connect; detailed_placement; global_route -end_incremental -allow_congestion; estimate_parasitics -global_routing} \
  {global_route -start_incremental}

# The front of the top's register tree, ahead of any balance buffer that
# the tree stage added
set register_root [[[$block findNet clk_regs] getFirstOutput] getInst]
while 1 {
  set driver [[[$register_root findITerm A] getNet] getFirstOutput]
  if {$driver == "NULL" || ![string match balance_buffer* [[$driver getInst] getName]]} {
    break
  }
  set register_root [$driver getInst]
}
set balance_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] balance_buffer*]]
for {set count 0} {$count <= 20} {incr count} {
  set gap [register_gap slow]
  puts [format "balance: partitions' registers %.1f ps after the top's at the slow corner, %.1f ps at the fast (%d buffers added)" \
    $gap [register_gap fast] $count]
  set miss [expr {$gap + $::env(DBC_BLOCK_ADVANCE)}]
  if {abs($miss) < 13} {
    break
  }
  global_route -start_incremental
  if {$miss < 0} {
    # The partitions are early: delay the whole trunk, ahead of its front
    set front [$block findInst part_clk_root]
    while 1 {
      set driver [[[$front findITerm A] getNet] getFirstOutput]
      if {$driver == "NULL" || ![string match part_balance_buffer* [[$driver getInst] getName]]} {
        break
      }
      set front [$driver getInst]
    }
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] part_balance_buffer*]]
    partition_clock_insert_ahead $block $front $balance_buffer part_balance_buffer_g$index
    global_connect
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    continue
  }
  set input [$register_root findITerm A]
  set net [$input getNet]
  set index [expr {$first + $count}]
  set buffer [odb::dbInst_create $block $balance_buffer balance_buffer_$index]
  set box [$register_root getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set balanced [odb::dbNet_create $block balance_clk_$index]
  $balanced setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $balanced
  $input connect $balanced
  set register_root $buffer
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
write_db $::env(DBC_OUTPUT)
