# Layout picture of one area of a stage: the display of save_image.tcl,
# zoomed to DBC_IMAGE_AREA (x0 y0 x1 y1 in um)
read_db $::env(DBC_INPUT)
gui::show "source flow/scripts/save_image_view.tcl; gui::zoom_to {*}$::env(DBC_IMAGE_AREA); save_image -area {$::env(DBC_IMAGE_AREA)} -width $::env(DBC_IMAGE_WIDTH) $::env(DBC_IMAGE)" false
