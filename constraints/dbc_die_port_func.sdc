# dbc_die_port functional mode

# Functional mode keeps scan and test control low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the clock gates and reset stages out of test mode.
set_case_analysis 0 [get_ports test_mode]

set mode_clk_period 943
source [file join [file dirname [info script]] dbc_die_port.sdc]
