# Detailed route
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)
set reports $::env(DBC_REPORTS)
file mkdir $reports

detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(DBC_OUTPUT)
check_antennas -report_file $reports/droute_antenna.rpt
