set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

set mode $::env(MODE)
set routed [expr {$::env(VIEWS_ROUTED) != 0}]
set views_dir $build_dir/views
file mkdir $views_dir

# The port budgets refer to the register nearest the mean clock arrival, which is
# chosen at the setup corner with the extracted wires.
read_db $build_dir/6_final.odb
set corner SS
source $script_dir/views_libraries.tcl
if {$routed} {
  read_spef $views_dir/ssa.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# The hand-off holds the signoff constraints, so the flow's scan port delays stay off.
unset -nocomplain ::env(SCAN_PORT_DELAYS)
set ::clock_tree_built $routed
read_sdc $::env(SDC)

write_sdc -no_timestamp -digits 4 $views_dir/ssa_$mode.sdc.new
file rename -force $views_dir/ssa_$mode.sdc.new $views_dir/ssa_$mode.sdc
