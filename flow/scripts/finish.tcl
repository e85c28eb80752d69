# Fill, connect supplies, and write the final database, DEF and netlist
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
set reports $::env(DBC_REPORTS)
file mkdir $reports

# Fillers carry only the rails, so they go in after routing
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set final [file rootname $::env(DBC_OUTPUT)]
write_db $::env(DBC_OUTPUT)
write_def $final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $final.v

# Timing on extracted parasitics. The SDC is read after extraction, so that
# the port budgets count from the register nearest the extracted mean.
source flow/scripts/extract_rc.tcl
extract_corners $final.spef
set ::clock_tree_built 1
read_constraints $::env(DBC_SDC)
puts "\n=== final, extracted ==="
report_design_area
report_vt_share
report_clock_skew
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 1 > $reports/final_hold.txt
