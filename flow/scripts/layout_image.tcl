set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "placed.png"}]
read_db $::env(BUILD_DIR)/$stage.odb

# cells, macros, pins, wires and the M7 reservation, without the power grid
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(BUILD_DIR)/$image]
