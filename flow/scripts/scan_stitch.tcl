# Scan chains by location, after global placement
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set max_length 500

# The clock port behind a register, through clock gates and buffers
proc clock_source { net } {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Scan registers of each clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock == ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [$box xMin] [$box yMin]]
}

# A port buffer placed at its pin, left for detailed placement to legalize
proc port_buffer { name term {master ""} } {
  set block [ord::get_db_block]
  if {$master == ""} {
    set master $::buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set box [$term getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A synchronizer's first stage never ends a chain, since its capture is not
# deterministic.
proc first_stage { inst } {
  return [regexp {u_sync_[a-z_]+\.stage1\$} [$inst getName]]
}

# Chains of each domain: DBC_SCAN_CHAINS holds {clock first_in first_out count}
# entries. The registers are cut into bands of equal count by height, and
# each chain runs west along the upper half of its band and back east along
# the lower half, so that it starts and ends at the east edge by the scan pins.
set listing [open $::env(DBC_CHAIN_LIST) w]
puts $listing "# Scan chains in shift order, written by flow/scripts/scan_stitch.tcl"
puts $listing "# chain scan_in scan_out clock length"
set chain_total 0
foreach entry $::env(DBC_SCAN_CHAINS) {
  lassign $entry clock first_in first_out count
  if {![dict exists $domains $clock]} {
    error "scan: no scan registers on clock $clock"
  }
  set registers [lsort -integer -index 2 [dict get $domains $clock]]
  dict unset domains $clock
  set total [llength $registers]
  if {$total > $count * $max_length} {
    error "scan: $total registers on $clock need more than $count chains of $max_length"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $registers [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach item [concat $upper $lower] {
      lappend order [lindex $item 0]
    }

    # Move the last register that is no first stage to the end
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![first_stage [lindex $order $last]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan: chain of $clock holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set in_index [expr {$first_in + $chain}]
    set out_index [expr {$first_out + $chain}]
    set in_term [$block findBTerm "scan_in\[$in_index\]"]
    set out_term [$block findBTerm "scan_out\[$out_index\]"]
    if {$in_term == "NULL" || $out_term == "NULL"} {
      error "scan: no port scan_in\[$in_index\] or scan_out\[$out_index\]"
    }

    # Input buffer into the first SI
    set buffer [port_buffer scan_in_buffer_$in_index $in_term]
    [$buffer findITerm A] connect [$in_term getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$in_index]
    [$buffer findITerm Y] connect $previous

    foreach inst $order {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties each scan output low: its tie cell gives way to a gate
    # from the last QN and a port buffer. The gate holds the pin low in
    # functional mode, since most chains end on a data register without reset.
    set tied_net [$out_term getNet]
    $out_term disconnect
    if {[llength [$tied_net getBTerms]] == 0} {
      foreach iterm [$tied_net getITerms] {
        if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          error "scan: scan_out\[$out_index\] has another driver"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied_net
    }
    set out_net [odb::dbNet_create $block scan_out_buffered_$out_index]
    $out_term connect $out_net
    set gate [port_buffer scan_out_gate_$out_index $out_term $gate_master]
    set gated_net [odb::dbNet_create $block scan_out_gated_$out_index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net
    set buffer [port_buffer scan_out_buffer_$out_index $out_term]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net

    puts $listing "$chain_total scan_in\[$in_index\] scan_out\[$out_index\] $clock [llength $order]"
    foreach inst $order {
      puts $listing "  [$inst getName]"
    }
    puts [format "scan: chain %d scan_in\[%d\] -> scan_out\[%d\], %s, %d registers" \
      $chain_total $in_index $out_index $clock [llength $order]]
    incr chain_total
  }
}
close $listing

if {[dict size $domains] > 0} {
  error "scan: no chains given for clocks [dict keys $domains]"
}
global_connect

write_db $::env(DBC_OUTPUT)
write_verilog [file rootname $::env(DBC_OUTPUT)].v
