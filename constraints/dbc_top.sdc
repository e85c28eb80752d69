# dbc_top timing constraints (ps, fF), read by the flow and by both sign-off modes

source /opt/signoff/sdc.tcl

# Clocks
# A mode file may set mode_clk_period before sourcing this file.
set clk_period 943
if {[info exists mode_clk_period]} {
  set clk_period $mode_clk_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The ingest FIFO and epoch table macros have only a typical timing view, so their delays
# take twice the margin and their own setup and hold checks take 10% more. A -cell_delay
# derate leaves a check's value alone; -cell_check scales it, the early factor the hold
# check and the late factor the setup check, so both factors are 1.10.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# Command processor and dispatch
set cp_inputs [get_ports {cp_wr_valid cp_wr_data* cp_wr_mask* cp_wr_addr* cp_draw_valid cp_draw_id* cp_draw_dies*}]
set cp_outputs [get_ports {cp_wr_ready cp_draw_ready disp_grant_valid disp_grant_id*}]
set_input_delay {*}$clk_arrival -max 380 $cp_inputs
set_input_delay {*}$clk_arrival -min 0 $cp_inputs
set_output_delay {*}$clk_arrival -max 380 $cp_outputs
set_output_delay {*}$clk_arrival -min 0 $cp_outputs

# Die ports
set die_inputs [get_ports {die*_tx_credit die*_rx_valid die*_rx_version* die*_rx_nak}]
set die_outputs [get_ports {die*_tx_valid die*_tx_data* die*_tx_mask* die*_tx_addr* die*_tx_version*}]
set_input_delay {*}$clk_arrival -max 470 $die_inputs
set_input_delay {*}$clk_arrival -min 0 $die_inputs
set_output_delay {*}$clk_arrival -max 470 $die_outputs
set_output_delay {*}$clk_arrival -min 0 $die_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_arrival -max 5000 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 5000 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs

# Scan
# The flow leaves scan_en and test_mode free, so shift paths are repaired at the functional
# period. A fifth of the period is left outside on every scan port.
set scan_budget [expr {0.2 * $clk_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

# The last top chain holds the pclk flip-flops, so its ends are timed against pclk.
set apb_scan_input [get_ports {scan_in[17]}]
set apb_scan_output [get_ports {scan_out[47]}]
set scan_inputs [lsearch -all -inline -not -exact $scan_inputs $apb_scan_input]
set scan_outputs [lsearch -all -inline -not -exact $scan_outputs $apb_scan_output]

set_input_delay {*}$clk_arrival -max $scan_budget $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_arrival -max $scan_budget $scan_outputs
set_output_delay {*}$clk_arrival -min 0 $scan_outputs

set apb_scan_budget [expr {0.2 * $pclk_period}]
set_input_delay {*}$pclk_arrival -max $apb_scan_budget $apb_scan_input
set_input_delay {*}$pclk_arrival -min 0 $apb_scan_input
set_output_delay {*}$pclk_arrival -max $apb_scan_budget $apb_scan_output
set_output_delay {*}$pclk_arrival -min 0 $apb_scan_output

# Asynchronous resets
# rst_n and presetn enter two-flip-flop synchronizers, and in test mode reach every
# flip-flop through the bypass, so their wires are bounded at 2 ns rather than budgeted.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A synchronizer puts no hold requirement on an asynchronous input.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# Request and acknowledge cross through synchronizers, and address, write data and read
# data are held until the other side has seen them. One core period bounds each direction.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# As above, for the acknowledge, the read data and the core reset seen by the APB slave.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so no crossing has a hold relation to check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no crossing has a hold relation to check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
