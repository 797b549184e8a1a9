set flow_scripts flow/scripts
source $flow_scripts/settings.tcl

# Scan inputs get input delays so that hold repair covers them.
set ::env(SCAN_PORT_DELAYS) 1
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
source $flow_scripts/read_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

read_spef -corner slow $::env(ECO_SPEF_IN)
read_spef -corner fast $::env(ECO_SPEF_IN)
remove_fillers

set eco_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

proc report_state {label} {
  puts "$label:"
  puts [format "setup wns %.1f tns %.1f failing %d" \
    [expr {min([sta::worst_slack_cmd max], 0.0) * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max]]
  puts [format "hold wns %.1f tns %.1f failing %d" \
    [expr {min([sta::worst_slack_cmd min], 0.0) * 1e12}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
  report_checks -path_delay max -scenes slow -format slack_only
  report_checks -path_delay min -scenes slow -format slack_only
  report_checks -path_delay min -scenes fast -format slack_only
}

source $flow_scripts/eco_procs.tcl
