# Partition views for the top: abstract LEF and the timing model of one corner
source flow/scripts/setup.tcl
read_stage_db $::env(DBC_INPUT)

source flow/scripts/extract_rc.tcl
extract_corners [file rootname $::env(DBC_OUTPUT)].spef

# The SDC leaves out the driving cells for a timing view, since
# write_timing_model would count them into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $::env(DBC_SDC)

set corner $::env(DBC_CORNERS)
if {[info exists ::env(DBC_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(DBC_VIEW_LEF)
}
write_timing_model -library_name dbc_die_port_$corner -cell_name dbc_die_port $::env(DBC_OUTPUT)
