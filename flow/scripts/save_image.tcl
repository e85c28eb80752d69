# Layout picture of a stage: cells, macros, pins and blockages, without supply nets
read_db $::env(DBC_INPUT)
gui::show "source flow/scripts/save_image_view.tcl" false
