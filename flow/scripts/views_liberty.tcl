set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

set view_corner $::env(CORNER)
set routed [expr {$::env(VIEWS_ROUTED) != 0}]
set views_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $views_dir $work_dir

# Each session loads exactly one corner, because with several loaded the fast model
# would get the slow clock-to-output, which hides hold at the top level.
set corner [dict get {slow SS typical TT fast FF} $view_corner]
read_db $build_dir/6_final.odb
source $script_dir/views_libraries.tcl

# The single extraction rule set of the kit gives one SPEF for every corner.
if {$routed} {
  read_spef $views_dir/ssa.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# functional constraints without input drivers
# The model would count the clock port's driving cell into every arc, and the top level
# times its own drivers, so the set_driving_cell lines are left out of a copy.
set input [open $::env(SDC)]
set constraints [read $input]
close $input
set kept {}
set dropped 0
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "set_driving_cell continues over several lines in $::env(SDC)"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "no set_driving_cell in $::env(SDC)"
}
set undriven_sdc $work_dir/ssa_func_undriven_$view_corner.sdc
set output [open $undriven_sdc w]
puts -nonewline $output [join $kept "\n"]
close $output

# signoff constraints, without the flow's scan port delays
# A placed database has no tree, so its clocks stay ideal.
unset -nocomplain ::env(SCAN_PORT_DELAYS)
set ::clock_tree_built $routed
read_sdc $undriven_sdc

write_timing_model -library_name ssa_$view_corner -cell_name ssa $views_dir/ssa_$view_corner.lib.new
file rename -force $views_dir/ssa_$view_corner.lib.new $views_dir/ssa_$view_corner.lib

# figures
report_worst_slack -max
report_worst_slack -min
foreach clock {clk_core clk_reg} {
  puts [format "%s mean clock arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}
