# Parasitics of a routed database for the timing ECO
source flow/scripts/setup.tcl
source flow/scripts/extract_rc.tcl
read_stage_db $::env(DBC_INPUT)
extract_corners $::env(DBC_OUTPUT)
