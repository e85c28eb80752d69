# Repair, timing repair and detailed placement
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
read_constraints $::env(DBC_SDC)
apply_dont_use
set reports $::env(DBC_REPORTS)
file mkdir $reports

estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $::env(DBC_OUTPUT)

# Reports with the stage's SDC
puts "\n=== placement ==="
report_design_area
report_vt_share
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_internal.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Functional mode as sign-off times it, with scan_en and test_mode held at 0
# by the mode's own SDC
read_sdc $::env(DBC_FUNC_SDC)
puts "\n=== placement, func mode ==="
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/place_func_setup.txt
