# Extraction for both corners, read back from SPEF
#
# OpenRCX takes via resistance from the database, where the LEF leaves it
# at zero, so the cut layers get the kit's values first (those of the
# platform's setRC.tcl, given there in kOhm). ASAP7 has one rule set, so
# every corner reads the same SPEF. Extraction drops the
# router's patches: a stage writes its database before calling this.
proc extract_corners { spef } {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
