# Gate-level simulations that the sign-off command does not run: the
# four-state reset check and the scan shift through every chain. Included
# by the top Makefile and run from the repository root. A netlist may also
# be given as a .odb, which is written out as Verilog first. TOP_NETLIST=rtl
# puts four copies of the partition netlist under the top's RTL, for use
# while the top has no netlist; such a run covers the partition only.

DIE_NETLIST ?= build/dbc_die_port/final.v
TOP_NETLIST ?= build/dbc_top/final.v

.PHONY: four-state-sim four-state-sim-rtl four-state-sim-selftest scan-shift-sim scan-shift-sim-selftest

# Four-state reset check, on the RTL and on the netlists
four-state-sim: four-state-sim-rtl
	scripts/four_state_sim.sh build/xsim/netlist $(DIE_NETLIST) $(TOP_NETLIST)

four-state-sim-rtl:
	scripts/four_state_sim.sh build/xsim/rtl rtl

# Must fail on netlists with the reset of cp_wr_ready and die_tx_valid cut
four-state-sim-selftest:
	scripts/four_state_sim_selftest.sh build/xsim/selftest $(DIE_NETLIST) $(TOP_NETLIST)

# Scan shift and capture through every chain, traced from the netlists
scan-shift-sim:
	scripts/scan_shift_sim.sh build/shift/netlist $(DIE_NETLIST) $(TOP_NETLIST)

# Must fail on a partition netlist with one SI moved to a functional net, and
# on one whose scan output gate is enabled by test_mode
scan-shift-sim-selftest:
	scripts/scan_shift_sim_selftest.sh build/shift/selftest $(DIE_NETLIST) $(TOP_NETLIST)
