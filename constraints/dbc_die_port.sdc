# dbc_die_port timing constraints (ps, fF), read by the flow and by both sign-off modes

source /opt/signoff/sdc.tcl

# Core clock
# A mode file may set mode_clk_period before sourcing this file.
set clk_period 943
if {[info exists mode_clk_period]} {
  set clk_period $mode_clk_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The replay buffer macros have only a typical timing view, so their delays take twice the
# margin and their own setup and hold checks take 10% more. A -cell_delay derate leaves a
# check's value alone; -cell_check scales it, the early factor the hold check and the late
# factor the setup check, so both factors are 1.10.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_load 4 [all_outputs]

# A timing view for the top is written with timing_view set and no driving
# cell, since write_timing_model would count a driver into every arc.
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Port budgets count from the mean clock arrival at the registers.
set clk_arrival [at_mean_arrival clk]

# Die port
# The top puts its own buffer on every die port, in the north and south
# channels, and repairs die-input hold on those buffers, so the die inputs
# take no hold beyond the budget here. An extra 50 ps of hold, kept while
# the die pins were wired straight to these ports (abutted floorplan), put
# up to 300 ps of hold buffers on die-input paths at SS, and flat timing of
# top-signoff-17 read -0.2 ps of setup on die2_rx_version[12], since the
# partition's timing view carries no derate on its inner arcs. Each die
# output drives the top's port buffer through a short wire.
set die_inputs [get_ports {die_tx_credit die_rx_valid die_rx_version* die_rx_nak}]
set die_outputs [get_ports {die_tx_valid die_tx_data* die_tx_mask* die_tx_addr* die_tx_version*}]
set_input_delay {*}$clk_arrival -max 470 $die_inputs
set_input_delay {*}$clk_arrival -min 0 $die_inputs
set_output_delay {*}$clk_arrival -max 470 $die_outputs
set_output_delay {*}$clk_arrival -min 0 $die_outputs
set_load 12 $die_outputs

# Spine inputs
# The fan-out register in the top drives up to 150 um of bus, and the elastic-buffer entries
# and their clock gates load straight from the pins. The top gets 500 ps for its register and
# the wire, and the partition keeps 413 ps after uncertainty.
set spine_inputs [get_ports {spine_valid spine_delta* spine_enable spine_err_inject*}]
set_input_delay {*}$clk_arrival -max 500 $spine_inputs
set_input_delay {*}$clk_arrival -min 0 $spine_inputs

# Spine outputs
# Every spine output leaves a register at the spine edge, so most of the cycle is left to the
# top for its long return routes and the credit count in the fan-out.
set spine_outputs [get_ports {spine_credit spine_ack_valid spine_ack_version* spine_err_corrected* spine_err_uncorrected*}]
set_output_delay {*}$clk_arrival -max 650 $spine_outputs
set_output_delay {*}$clk_arrival -min 0 $spine_outputs

# Core reset
# The distribution register sits beside the partition, so a short budget is enough, and the
# test-mode bypass from this pin to every flip-flop keeps most of the cycle.
set_input_delay {*}$clk_arrival -max 250 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]

# Scan
# The flow leaves scan_en and test_mode free, so shift paths are repaired at the functional
# period. A fifth of the period is left outside on every scan port.
set scan_budget [expr {0.2 * $clk_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clk_arrival -max $scan_budget $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0 [get_ports scan_out*]
