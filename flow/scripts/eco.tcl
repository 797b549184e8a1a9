set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

# Scan inputs get input delays so that hold repair covers them.
set ::env(SCAN_PORT_DELAYS) 1
read_db $build_dir/6_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $script_dir/read_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $build_dir/6_route.spef
read_spef -corner fast $build_dir/6_route.spef
source $script_dir/eco_procs.tcl

proc report_state {label} {
  puts "$label:"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -scenes slow -format slack_only
  report_checks -path_delay min -scenes slow -format slack_only
  report_checks -path_delay min -scenes fast -format slack_only
}
report_state "extracted timing before the ECO"

# masters and connections before the ECO, to find what it changed
remove_fillers
set before [record_design]

# clock gates
# A gate that drives its registers without a buffer is sized up until the slew at its
# loads is within the kit's 60 ps at the slow corner, which leaves margin at typical.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set resized_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    continue
  }
  set output [get_pins [$inst getName]/GCLK]
  set index [lsearch -exact $gate_sizes $size]
  while {$index >= 0 && $index < [llength $gate_sizes] - 1} {
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= 60.0} {
      break
    }
    incr index
    replace_cell [get_cells [$inst getName]] [lindex $gate_sizes $index]_ASAP7_75t_$flavor
    if {[lsearch -exact $resized_gates [$inst getName]] < 0} {
      lappend resized_gates [$inst getName]
    }
  }
}

# scan output buffers
# Each scan output comes from the gate that holds it low in function, and a port needs a
# buffer of its own in front of it.
foreach port [get_ports {scan_out[*]}] {
  set bterm [$block findBTerm [get_name $port]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  regexp {\[([0-9]+)\]} [get_name $port] -> chain
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_out_buffer_$chain
}

# electrical
# The scan enable and test mode nets are held constant in both modes, so repair skips them
# unless they are released.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_case_analysis [get_ports {scan_en test_mode}]
# Nets within 15% of the limit are repaired too. On E5, seven pins that were below the
# limit before its routing ended up to 17 ps above it.
# The enable net of a resized gate is routed again, and its new wire can be slower than the
# extraction before: in run B11 one such net went from 269 to 330 ps at its far loads. Those
# nets are cut by length from 240 ps on.
repair_long_nets [concat [test_enable_nets] [slow_nets 272.0] \
  [slow_nets_of [gate_enable_nets $resized_gates] 240.0]] 50
repair_design -slew_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]

# timing
# The resizer crashes on a cell swap in a routed database unless the global router is in
# incremental mode.
global_route -start_incremental
repair_timing -setup -setup_margin 20

# Only changed nets are routed again, so the extracted wires of every other net stay. A full
# reroute (run E4) also moved the clock wires, and scan-input hold at FF moved by more than
# 16 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
# Hold repair keeps 30 ps of setup slack, and a pass of flavor swaps and upsizing then brings
# every path back to 30 ps. The new nets have no wires in the estimate, and in run B11 a
# 117 ps delay cell that hold repair put on a path with about as much slack left it at
# -2.4 ps extracted.
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin 8 -setup_margin 30
set_dont_use {HB*_ASAP7_75t_*}
place_hold_buffers_at_loads $before
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 30 -sequence "vt_swap,sizeup"

route_changes $before 6_eco
write_db $build_dir/6_eco.odb

estimate_parasitics -global_routing
report_state "after the ECO, global route estimate"
report_design_area
