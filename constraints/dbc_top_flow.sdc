# dbc_top constraints for the flow from the clock tree on

source [file join [file dirname [info script]] dbc_top.sdc]

# test_mode is held in both sign-off modes, at 0 in func and 1 in shift, so
# the flow never times it. At 0.943 ns its nets across the die to the four
# partitions only kept timing repair busy.
set_case_analysis 0 [get_ports test_mode]

# Shift runs at 10 ns, where sign-off times setup on the scan paths. Here
# only their hold is repaired, so setup through scan enable, scan inputs and
# scan outputs is not judged at the functional period.
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -to [get_pins -hierarchical */SI]
set_false_path -setup -to [get_pins -hierarchical {u_die_port*/scan_in*}]
set_false_path -setup -through [get_pins -hierarchical {u_die_port*/scan_out*}]

# Hold guard on the inputs to the top's and the partitions' registers. The
# port budgets count from the register nearest the mean clock arrival. In
# flat timing that mean takes in the partitions' registers, which the top
# clocks ahead of its own, and the register chosen there arrived 17.8 ps
# earlier at SS than the one that the top's sign-off chose (flat timing of
# top-signoff-17: cp_wr_addr[0] to u_ingest.input_addr[0] read -4.5 ps of
# hold there and over +13 ps at sign-off). The flow repairs these inputs'
# hold as if they arrived 25 ps early; sign-off keeps the budget of 0.
set_input_delay {*}$clk_arrival -min -25 $cp_inputs
set_input_delay {*}$clk_arrival -min -25 $die_inputs
