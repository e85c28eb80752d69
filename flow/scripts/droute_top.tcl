# Detailed route of the top. It takes two to four hours on eight threads
# and runs alone, so it takes 14 of the machine's 15 cores; the count is
# fixed here, so that the route repeats exactly.
source flow/scripts/setup.tcl
set_thread_count 14
read_stage_db $::env(DBC_INPUT)
set reports $::env(DBC_REPORTS)
file mkdir $reports

detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(DBC_OUTPUT)
check_antennas -report_file $reports/droute_antenna.rpt
