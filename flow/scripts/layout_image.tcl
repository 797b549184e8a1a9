read_db $::env(BUILD_DIR)/4_place.odb
save_image -width 900 \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
  [file normalize $::env(BUILD_DIR)/placed.png]
