# Timing-driven global placement
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
read_constraints $::env(DBC_SDC)
apply_dont_use

# Synthesis buffers out. Buffers that the floorplan fixed stay, so the
# others are named, because remove_buffers with no list strips every buffer.
set block [ord::get_db_block]
set movable_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend movable_buffers [$inst getName]
  }
}
if {[llength $movable_buffers] > 0} {
  remove_buffers {*}$movable_buffers
}

# One buffer at each port, and one tie cell a load in place of the shared
# ones that synthesis leaves. A port wired straight to a partition pin keeps
# no buffer of its own, because the partition's port buffer serves it. Its
# buffer would stand away from the pin, and the net would run twice across
# the partition.
set direct_nets {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock] && [llength [$net getBTerms]] == 1} {
    lappend direct_nets [$net getName]
  }
}
if {[llength $direct_nets] > 0} {
  set_dont_touch [get_nets $direct_nets]
}
puts "global placement: [llength $direct_nets] ports wired straight to partition pins"
buffer_ports
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

global_placement -timing_driven -routability_driven -density $::env(DBC_PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

puts "\n=== global placement ==="
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $::env(DBC_OUTPUT)
