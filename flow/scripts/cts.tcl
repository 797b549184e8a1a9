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

# The SRAM clock pins stay on clk_core while the tree is built, which balances them against
# the clock gates' subtrees. Hung after the build on the nearest ungated leaf, the north
# banks lay 170 um from it and were clocked up to 400 ps after their data registers.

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

# SRAM clock buffers
# The tree drives a fakeram clock pin over up to 100 um of wire, which gave 140 to 230 ps of
# slew at the slow corner, so each macro gets a buffer of its own beside the pin.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set tree_net [$clock_pin getNet]
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_ram_$index]
  set ram_net [odb::dbNet_create $block clknet_ram_$index]
  $ram_net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $ram_net
  $clock_pin connect $ram_net
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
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
