set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set corner SS
source $script_dir/read_liberty.tcl
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# spare cell groups at fixed places, ahead of the design's own cells
source $script_dir/spare_cells.tcl

# global placement, then timing-driven placement
# The pins are fixed in the floorplan.
global_placement -skip_io -density $place_density
global_placement -timing_driven -routability_driven -density $place_density

if {[file exists $script_dir/scan_stitch.tcl]} {
  source $script_dir/scan_stitch.tcl
}

# electrical repair and legalization
# The functional SDC holds scan_en and test_mode by case analysis, and the repair leaves
# constant nets and the scan inputs behind them alone, so both are released until the
# design is legal. The second repair covers nets that legalization stretched.
estimate_parasitics -placement
buffer_ports

# buffer_ports skips the scan outputs, which case analysis holds low in function, so
# each gets its buffer here.
foreach port [get_ports {scan_out[*]}] {
  set bterm [$block findBTerm [get_name $port]]
  lassign [$bterm getFirstPinLocation] found x y
  regexp {\[([0-9]+)\]} [get_name $port] -> chain
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_out_buffer_$chain
}
# buffer_ports leaves the scan inputs alone too, so that a chain whose head flop needs no hold
# buffer met its port with no buffer between (scan_in[7] in the first build of release 1.2).
# Each gets its buffer here, and the stitch after the tree keeps it as the chain's head net.
foreach port [get_ports {scan_in[*]}] {
  set bterm [$block findBTerm [get_name $port]]
  lassign [$bterm getFirstPinLocation] found x y
  regexp {\[([0-9]+)\]} [get_name $port] -> chain
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_in_buffer_$chain
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
detailed_placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
# optimize_mirroring is left out here and in the tree stage. It gave different results from
# run to run on the same database (DPL-0022 read 542505.1 and 542505.4 um), even with the
# thread count set to one inside a four-thread session, for 0.6% of wire length.
check_placement -verbose
global_connect
write_db $build_dir/4_place.odb

# utilization
report_design_area
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}
puts [format "placed cells %d, cell area %.1f um2" $cell_count $cell_area]

# utilization with and without the spare cells
set macro_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
puts [format "spare cells %d (%.2f%% of placed cells), %.1f um2" $spare_count \
  [expr {100.0 * $spare_count / $cell_count}] $spare_area]
puts [format "utilization %.2f%% without spare cells, %.2f%% with them" \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# density map
# Bins of 10.8 um, cell area over the row area in each bin, north at the top.
set bin [ord::microns_to_dbu 10.8]
set core [$block getCoreArea]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set bin_rows [expr {([$core dy] + $bin - 1) / $bin}]
array set row_area {}
array set used_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] - [$core yMin]) / $bin}]
  for {set x 0} {$x < $columns} {incr x} {
    set low [expr {max([$box xMin], [$core xMin] + $x * $bin)}]
    set high [expr {min([$box xMax], [$core xMin] + ($x + 1) * $bin)}]
    if {$high > $low} {
      set key $x,$y
      set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) + ($high - $low) * [$box dy] : ($high - $low) * double([$box dy])}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set used_area($key) [expr {[info exists used_area($key)] ? $used_area($key) + $area : $area}]
}
set density_file [open $build_dir/reports/4_place_density.txt w]
set peak 0.0
for {set y [expr {$bin_rows - 1}]} {$y >= 0} {incr y -1} {
  set line ""
  for {set x 0} {$x < $columns} {incr x} {
    if {![info exists row_area($x,$y)] || $row_area($x,$y) < 0.25 * $bin * $bin} {
      append line "   ."
      continue
    }
    set used [expr {[info exists used_area($x,$y)] ? $used_area($x,$y) : 0.0}]
    set percent [expr {100.0 * $used / $row_area($x,$y)}]
    set peak [expr {max($peak, $percent)}]
    append line [format " %3.0f" $percent]
  }
  puts $density_file $line
}
close $density_file
puts "placement density by 10.8 um bin (%), north at the top:"
puts [exec cat $build_dir/reports/4_place_density.txt]
puts [format "peak bin density %.0f%%" $peak]

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1
report_wns
report_tns
report_worst_slack -max
set near_paths [find_timing_paths -path_delay max -slack_max 36 -group_path_count 100000 -endpoint_path_count 1]
puts "endpoints within 36 ps of zero slack: [llength $near_paths]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the late change period, through the SDC's own period variable
set ::CLK_CORE_PERIOD 1041.7
read_sdc $::env(SDC)
puts "clk_core at 1041.7 ps:"
report_checks -path_delay max -group_path_count 1
report_wns
report_tns
