set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)

# floorplan
set core_utilization 0.52
set core_aspect 1.6
set core_margin 2.16

# outline frozen at rtl freeze (die 176.688 x 280.800 um)
set core_outline {172.368 276.480}
set pin_channel 18.0
set macro_halo 1.08
set table_east_gap 16.2

# top-level reservation on M7
set m7_band_count 6
set m7_reserved_fraction [expr {1.0 / 3.0}]
set m7_band_clearance 0.5

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}

# placement
set place_density 0.50
