read_db $::env(BUILD_DIR)/4_place.odb

# cells, macros, pins and the M7 reservation, without the power grid
save_image -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(BUILD_DIR)/placed.png]
