set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner_name $::env(CORNER)

# one corner per session, as in sign-off
set corner [dict get {slow SS typical TT fast FF} $corner_name]
source flow/scripts/views_libraries.tcl

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
read_spef $::env(ECO_SPEF)

set report [open $::env(REPORT) w]
puts $report "database $::env(ECO_DB), parasitics $::env(ECO_SPEF)"
puts $report "constraints $::env(SDC), corner $corner_name, clk_core period [get_property [get_clocks clk_core] period] ps"
foreach {check delay} {setup max hold min} {
  puts $report [format "%s wns %.1f ps tns %.1f ps failing endpoints %d worst slack %.1f ps" $check \
    [expr {min([sta::worst_slack_cmd $delay], 0.0) * 1e12}] [expr {[sta::total_negative_slack_cmd $delay] * 1e12}] \
    [sta::endpoint_violation_count $delay] [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

report_checks -path_delay max -group_path_count 5 -format full_clock
report_checks -path_delay min -group_path_count 5 -format full_clock
