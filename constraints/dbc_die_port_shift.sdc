# dbc_die_port scan shift mode

# Shift mode holds every scan flip-flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clock gates and bypasses the reset stage, so scan controls both.
set_case_analysis 1 [get_ports test_mode]

set mode_clk_period 10000
source [file join [file dirname [info script]] dbc_die_port.sdc]
