# Netlist and parasitics estimated from placement, for flat timing before a routed level exists
# Run: DBC_INPUT=place.odb DBC_SDC=... DBC_NETLIST=out.v DBC_SPEF=out.spef and the flow's DBC_ settings, openroad -exit
source flow/scripts/setup.tcl
set_thread_count 2
read_stage_db $::env(DBC_INPUT)
read_sdc $::env(DBC_SDC)
estimate_parasitics -placement -spef_file $::env(DBC_SPEF)
write_verilog $::env(DBC_NETLIST)
