set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

# Threshold swaps on the extracted ECO layout. The ECO stage repairs on the route stage's
# extraction and routes what it changed again, and a rerouted net can come out longer than
# its estimate: in run B11 (fifth attempt) a net that the stage resized a driver on went from
# 68.7 to 92.6 um and left setup at -22.3 ps at SS. This stage reads the extraction of the
# ECO layout and swaps cells to faster flavors of the same footprint, which changes no
# placement and no wire, so its figures are those of the final extraction.
read_db $build_dir/6_eco.odb
set block [ord::get_db_block]
source $script_dir/read_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $build_dir/6_eco.spef
read_spef -corner fast $build_dir/6_eco.spef
source $script_dir/eco_procs.tcl

proc report_state {label} {
  puts "$label:"
  puts [format "setup wns %.2f ps, failing endpoints %d" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max]]
  report_checks -path_delay min -scenes slow -format slack_only
  report_checks -path_delay min -scenes fast -format slack_only
}

# functional setup, as the sign-off's func mode holds the test pins
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_state "extracted ECO layout"
set before [record_design]

# The resizer crashes on a cell swap in a routed database unless the global router is in
# incremental mode, and in the first run of this stage the six nets of the swapped cell came
# out of that mode without wires (an open in sign-off's LVS). This session therefore only
# chooses the swaps and writes them out, and flow/scripts/eco_swap_apply.tcl makes them on the
# ECO database as it is.
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* HB*}
repair_timing -setup -setup_margin 10 -sequence vt_swap

# Every change must be a swap within one footprint, which keeps pins, placement and wires.
set swaps {}
set masters [dict get $before masters]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco_swap: $name is new"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    if {![same_footprint $old $new]} {
      error "eco_swap: $name changed from $old to $new, not a threshold swap"
    }
    lappend swaps "$name $old $new"
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco_swap: [expr {[dict size $masters] - [llength [$block getInsts]]}] cells removed"
}
set output [open $build_dir/6_swap.txt.new w]
foreach swap $swaps {
  puts $output $swap
}
close $output
file rename -force $build_dir/6_swap.txt.new $build_dir/6_swap.txt
puts "eco_swap: [llength $swaps] threshold swaps chosen"
