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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# clock gates
# A gate that drives its registers without a buffer is sized up until the slew at its
# loads is within the kit's 60 ps at the slow corner, which leaves margin at typical.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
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

# timing
# The scan enable and test mode nets are held constant in both modes, so repair skips them
# unless they are released. Their loads grew with the gate clones.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports {scan_en test_mode}]
# The whole block is routed again after this repair, clock nets included. On the layout
# of run E3, scan-input hold at FF moved by at least 13.8 ps from the repair's figure to
# sign-off's (a margin of 5 ps ended at -8.8 ps), so the margin is 15 ps.
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin 15
set_dont_use {HB*_ASAP7_75t_*}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only new and changed cells move in legalization. Their nets, and nets whose pins changed
# (removed buffers, swapped pins, port buffers), are routed again.
set changed_nets [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set changed_nets $name $net
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed_nets] nets changed"

# routing
# An incremental route of the changed nets stopped on DRT-1231 at pins that the route stage
# had reached, in three rounds on two layouts (runs E1 and E2). Every signal net is therefore
# routed again from new global routes, as in the route stage.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment $signal_layers 0.25
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build_dir/reports/6_eco_congestion.rpt \
  -verbose
detailed_route \
  -output_drc $build_dir/reports/6_eco_drc.rpt \
  -verbose 1

filler_placement [concat {*}[lmap flavor {R L SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
check_placement -verbose
global_connect
write_db $build_dir/6_eco.odb

estimate_parasitics -global_routing
report_state "after the ECO, global route estimate"
report_design_area
