# Global route, then repair on global-route parasitics
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
set reports $::env(DBC_REPORTS)
file mkdir $reports

# The router takes its clock nets from the SDC, so the SDC is read first
# with ideal clocks and again once the parasitics are there
read_constraints $::env(DBC_SDC)
if {[info exists ::env(DBC_ROUTE_RESERVE)]} {
  source flow/scripts/route_reserve.tcl
  set_route_reserve $::env(DBC_ROUTE_RESERVE)
}

pin_access
file delete -force $reports/groute_congestion.rpt
global_route -congestion_report_file $reports/groute_congestion.rpt -congestion_iterations 100 \
  -allow_congestion -verbose
estimate_parasitics -global_routing

# The SDC comes after the parasitics, so that the port budgets count from
# the register nearest the mean with routed wires
set ::clock_tree_built 1
read_constraints $::env(DBC_SDC)
apply_dont_use

puts "\n=== global route, before repair ==="
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repairs move cells, and only the nets that they touch are routed again.
# Slew after detailed routing came out up to 40 ps over the estimate here.
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -repair_tns 100
repair_timing -hold -hold_margin $::env(DBC_HOLD_MARGIN)
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt

estimate_parasitics -global_routing
check_placement -verbose
write_guides [file rootname $::env(DBC_OUTPUT)].guide
write_db $::env(DBC_OUTPUT)

puts "\n=== global route ==="
report_design_area
report_vt_share
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt

if {[info exists ::env(DBC_SPINE_REPORT)]} {
  source flow/scripts/spine_fill.tcl
}

read_sdc $::env(DBC_FUNC_SDC)
puts "\n=== global route, func mode ==="
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Congestion map, in the same session as the route
if {[info exists ::env(DBC_IMAGE)]} {
  gui::show "source flow/scripts/congestion_view.tcl" false
}
