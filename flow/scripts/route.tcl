set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

# Scan inputs get input delays so that hold repair covers them.
set ::env(SCAN_PORT_DELAYS) 1
read_db $build_dir/5_cts.odb
set block [ord::get_db_block]
source $script_dir/read_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# The M7 bands are obstructions in the database, so the router keeps out of them unaided.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build_dir/reports/6_route_congestion.rpt \
  -verbose

# repair against global route parasitics
# Each repair moves cells, so the changed nets are routed again incrementally.
estimate_parasitics -global_routing
puts "timing at global route, before repair:"
report_worst_slack -max
report_tns
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# The test-enable nets are held constant in both modes, so they are released for the
# electrical repair, as in the clock tree stage.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 36
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_route_congestion_setup.rpt

# scan paths and delay cells as in the clock tree stage
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin 10
set_dont_use {HB*_ASAP7_75t_*}
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_route_congestion_hold.rpt
check_placement -verbose
global_connect
write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
puts "timing at global route:"
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 3

# antennas
# The technology LEF of the kit gives no antenna rules, so this finds nothing to repair
# unless the rules are added.
repair_antennas -iterations 3
check_antennas

# detailed route
detailed_route \
  -output_drc $build_dir/reports/6_route_drc.rpt \
  -output_maze $build_dir/reports/6_route_maze.log \
  -save_guide_updates \
  -verbose 1

# The routed database is kept before fill, so that a failure after the router's hour of
# work costs only the steps after it.
write_db $build_dir/6_route_unfilled.odb

# fill every row, then tie the new cells to the supplies
# Each threshold flavor has its own implant layer, so every flavor's fillers are offered.
filler_placement [concat {*}[lmap flavor {R L SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
check_placement -verbose
global_connect
write_db $build_dir/6_route.odb

# figures
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_design_area
