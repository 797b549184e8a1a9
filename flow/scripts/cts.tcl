set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

# Scan inputs get input delays so that hold repair covers them.
set ::env(SCAN_PORT_DELAYS) 1
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
source $script_dir/read_corners.tcl
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# The platform's clock wire estimate (51 ohm/mm) is for M2. The tree runs on M4 to M7,
# so it is estimated on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts the SRAMs on a macro tree of their own and delays the whole register
# tree to match it, which added about 150 ps of insertion in front of every register. The
# SRAM clock pins are therefore taken off the root while the register tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    set root_net [$clock_pin getNet]
    $clock_pin disconnect
    lappend sram_clock_pins $clock_pin
  }
}

# clock trees
# The tree nets take no non-default rule, since timing repair after the tree can stop on
# them (ODB-0445).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none
set_propagated_clock [all_clocks]

# SRAM clock chains
# Each SRAM gets a chain of buffers from the root, at most 40 um apart, and then buffers
# beside its pin until its clock arrives with the registers' mean at the slow corner.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root_driver [$root_net getFirstOutput]
if {$root_driver eq "NULL"} {
  lassign [[lindex [$root_net getBTerms] 0] getFirstPinLocation] found root_x root_y
} else {
  lassign [[$root_driver getInst] getLocation] root_x root_y
}
set step [ord::microns_to_dbu 40.0]
set chain_index 0

proc add_clock_buffer {block master input_net x y} {
  global chain_index
  incr chain_index
  set buffer [odb::dbInst_create $block $master clkbuf_ram_$chain_index]
  set output_net [odb::dbNet_create $block clknet_ram_$chain_index]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

estimate_parasitics -placement
set target [mean_clock_arrival clk_core slow]
puts [format "register mean arrival at the slow corner %.1f ps" $target]
set chain_end [dict create]
foreach clock_pin $sram_clock_pins {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set distance [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
  set stages [expr {max(1, int(ceil(double($distance) / $step)))}]
  set net $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($pin_x - $root_x) * $stage / $stages}]
    set y [expr {$root_y + ($pin_y - $root_y) * $stage / $stages}]
    set net [add_clock_buffer $block $clock_buffer $net $x $y]
  }
  $clock_pin connect $net
  dict set chain_end $clock_pin $net
}

# Each round measures every SRAM clock and adds buffers beside the pins that are still early,
# about one for each 18 ps missing.
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set early 0
  foreach clock_pin $sram_clock_pins {
    set pin_name [[$clock_pin getInst] getName]/clk
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
    puts [format "round %d %s clock %.1f ps" $round $pin_name $arrival]
    if {$arrival >= $target - 8.0} {
      continue
    }
    incr early
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set net [dict get $chain_end $clock_pin]
    $clock_pin disconnect
    set count [expr {max(1, int(($target - 8.0 - $arrival) / 18.0))}]
    for {set extra 0} {$extra < $count} {incr extra} {
      set net [add_clock_buffer $block $clock_buffer $net $pin_x $pin_y]
    }
    $clock_pin connect $net
    dict set chain_end $clock_pin $net
  }
  if {$early == 0} {
    break
  }
}

estimate_parasitics -placement
detailed_placement

# timing repair against the built tree
# The SDC counts port budgets from the registers' mean clock arrival once the tree exists,
# so it is read again here.
set ::clock_tree_built 1
source $::env(SDC)
estimate_parasitics -placement

puts "before repair:"
report_worst_slack -max
report_tns
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

repair_design
repair_timing -setup -setup_margin 36 -repair_tns 100
detailed_placement

# Hold repair also covers the scan shift paths, so the scan enable and the test mode are
# released for it, as in placement.
# The delay cells are free for this step only.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use {HB*_ASAP7_75t_*}
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
set_dont_use {HB*_ASAP7_75t_*}
set_case_analysis 0 [get_ports {scan_en test_mode}]

optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/5_cts.odb

# tree figures
estimate_parasitics -placement
foreach clock {clk_core clk_reg} {
  foreach corner {slow fast} {
    puts [format "%s %s mean insertion delay %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes slow
report_clock_skew -hold -scenes fast
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  }
}
puts "clock buffers $buffers"

# clock pin slew at the slow corner, against the 60 ps allowed at typical
set clock_pins [get_pins -of_objects [get_cells *] -filter "is_clock==1"]
set worst_slew 0.0
set slow_pins 0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > 60.0} {
    incr slow_pins
  }
}
puts [format "clock pins %d, worst slew %.1f ps, over 60 ps %d" [llength $clock_pins] $worst_slew $slow_pins]

# timing at both corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -scenes slow -group_path_count 2
report_checks -path_delay min -scenes fast -group_path_count 2
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
