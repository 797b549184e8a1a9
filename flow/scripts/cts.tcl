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
# Clock gates stay free in this stage, so that repair can size a gate to its load.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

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

# spare flip-flops
# The spare flip-flops of clk_core lie on a 25 um grid over the whole standard-cell area,
# pin channels included. Left on the root, they widened the register tree from the ungated
# flops' region over the whole core and deepened it, and its earliest flop came 29 ps before
# 1.1's (build B12: skew 115.2 ps at SS). They are taken off the root while the tree is built.
set spare_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_flop[0-9]+$} [$inst getName] -> group]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    dict lappend spare_clock_pins $group $clock_pin
  }
}
puts "spare flip-flops taken off clk_core [llength [concat {*}[dict values $spare_clock_pins]]]"

# clock gate clones
# Placement follows the data, so the flops behind one gate can lie far apart (the flops of
# a directory entry spread by the read multiplexer over up to 90 um). Each gate's flops are
# split by halves until a group spans at most 20 um and holds at most 16 flops. Each group
# gets a clone of the gate at its centre, and the gate itself moves to its first group.
set group_span [ord::microns_to_dbu 20.0]
set group_size 16

proc split_group {sinks span size} {
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($width <= $span && $height <= $span && [llength $sinks] <= $size)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
    [split_group [lrange $sorted $half end] $span $size]]
}

proc group_centre {sinks} {
  set x_sum 0
  set y_sum 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]]
}

proc place_at {inst centre} {
  set master [$inst getMaster]
  lassign $centre x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  set flops_only 1
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
    lappend sinks $iterm
  }
  if {!$flops_only || [llength $sinks] == 0} {
    continue
  }
  set groups [split_group $sinks $group_span $group_size]
  place_at $gate [group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    incr clones
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set clone_net [odb::dbNet_create $block [$gated_net getName]_clone$index]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at $clone [group_centre $group]
  }
}
puts "clock gates [llength $gates], clones $clones"

# Each gate drives its flops without a tree below it, so it is sized to their pin and
# wire load (about 0.6 fF a flop and 0.2 fF a micron of net span).
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ICG* $master_name]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks [expr {[llength [$gated_net getITerms]] - 1}]
  set span [ord::dbu_to_microns [[$gated_net getTermBBox] dx]]
  set span [expr {$span + [ord::dbu_to_microns [[$gated_net getTermBBox] dy]]}]
  set load [expr {0.6 * $sinks + 0.2 * $span}]
  set size [expr {$load <= 4.0 ? "x1" : $load <= 8.0 ? "x2" : $load <= 12.0 ? "x3" : $load <= 16.0 ? "x4" : "x5"}]
  regsub {x[0-9]+(p[0-9]+)?(DC)?_} $master_name ${size}_ sized_name
  if {$sized_name ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $sized_name]
  }
}
detailed_placement

# clock trees
# Only the two root nets get a tree, so no buffer is put below a gate. The gates form a
# tree of their own (the tree builder's macro tree), whose sinks are clustered here as
# tightly as the register leaves. The trunk uses the largest buffer and the leaves pick
# their size. The tree nets take no non-default rule, since timing repair after the tree
# can stop on them (ODB-0445).
clock_tree_synthesis \
  -clk_nets {clk_core clk_reg} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -tree_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -macro_clustering_size 10 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none
set_propagated_clock [all_clocks]

# A spare group within 20 um of an ungated flop joins that flop's leaf net. The flops of a
# group farther away (1.2's first tree had groups up to 148 um from the nearest one, and a
# clock-pin slew of 216 ps at SS) get a buffer beside them, fed by the nearest leaf of the
# gate tree, whose buffer delay stands in for the clock gate's.
proc leaf_sinks {pattern} {
  global block
  set sinks {}
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $net $x $y]
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "no clock tree leaf net $pattern"
  }
  return $sinks
}

proc nearest_sink {sinks x y} {
  set best {}
  foreach sink $sinks {
    lassign $sink net sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {[llength $best] == 0 || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return $best
}

set register_sinks [leaf_sinks clknet_leaf_*_clk_core_regs]
set gate_sinks [leaf_sinks clknet_leaf_*_clk_core]
set spare_reach [ord::microns_to_dbu 20.0]
set spare_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set spare_buffers 0
dict for {group clock_pins} $spare_clock_pins {
  lassign [group_centre $clock_pins] x y
  lassign [nearest_sink $register_sinks $x $y] net distance
  if {$distance > $spare_reach} {
    lassign [nearest_sink $gate_sinks $x $y] input_net distance
    set buffer [odb::dbInst_create $block $spare_buffer_master clkbuf_spare_$group]
    set net [odb::dbNet_create $block clknet_spare_$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    place_at $buffer [list $x $y]
    incr spare_buffers
  }
  foreach clock_pin $clock_pins {
    $clock_pin connect $net
  }
  puts [format "spare group %s: %d flops on %s, %.1f um from its nearest sink" $group \
    [llength $clock_pins] [$net getName] [ord::dbu_to_microns $distance]]
}
puts "spare clock buffers $spare_buffers"

# The SRAM clocks are balanced against the legal tree, since legalizing the tree and the
# clones moves the flops' mean by about 30 ps.
detailed_placement

# SRAM clocks
# Each SRAM is clocked by a chain of buffers at most 40 um apart, which starts from the
# input net of an ungated tree buffer. The tree buffer is the latest one from which the
# chain, at about 35 ps a stage at the slow corner, still arrives ahead of the flops' mean.
# Buffers beside the pin then make up the rest.
# The target is the mean over the flops alone, since mean_clock_arrival also counts the
# gates' clock pins, which lie a gate delay ahead.
estimate_parasitics -placement
sta::worst_slack_cmd max

proc rise_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
}

set arrival_sum 0.0
set flops 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set arrival_sum [expr {$arrival_sum + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
  incr flops
}
set target [expr {$arrival_sum / $flops}]
puts [format "flop mean arrival at the slow corner %.1f ps over %d flops" $target $flops]

set spare_arrivals [lsort -real [lmap clock_pin [concat {*}[dict values $spare_clock_pins]] {
  rise_arrival [[$clock_pin getInst] getName]/CLK
}]]
puts [format "spare flop arrival at the slow corner %.1f to %.1f ps" [lindex $spare_arrivals 0] [lindex $spare_arrivals end]]

# early gates
# The tree builder can hang a clock gate on a net above its leaves. In build B13 the fetch
# gate of merge leaf 0 hung on a level-5 net, and its six flops came 18 ps ahead of every other
# flop at SS after routing, which set the skew. A gate whose flops arrive more than 45 ps ahead
# of the flops' mean of clk_core gets a buffer in front of its clock pin.
set early_gates {}
set early_index 0
set register_clock_pins [dict create]
foreach pin [all_registers -clock clk_reg -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set arrivals {}
  foreach iterm [$gated_net getITerms] {
    set pin_name [[$iterm getInst] getName]/CLK
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![dict exists $register_clock_pins [get_full_name [get_pins $pin_name]]]} {
      lappend arrivals [rise_arrival $pin_name]
    }
  }
  if {[llength $arrivals] > 0 && [tcl::mathfunc::min {*}$arrivals] < $target - 45.0} {
    lappend early_gates $inst [tcl::mathfunc::min {*}$arrivals]
  }
}
foreach {inst arrival} $early_gates {
  set clock_pin [$inst findITerm CLK]
  set input_net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] clkbuf_early_[incr early_index]]
  set net [odb::dbNet_create $block clknet_early_$early_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "early gate %s: first flop at %.1f ps, buffered" [$inst getName] $arrival]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set tree_buffers {}
set front [list $root_net]
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend tree_buffers [list $inst [rise_arrival [$inst getName]/A]]
    lappend front [[$inst findITerm Y] getNet]
  }
}

set step [ord::microns_to_dbu 40.0]
set stage_delay 35.0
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

set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set chain_end [dict create]
set chain_buffers [dict create]
set correction [dict create]
foreach clock_pin $sram_clock_pins {
  dict set correction $clock_pin 0.0
}

# A chain that arrives late is taken down and built again from an earlier tree buffer, with
# the measured error added to its prediction.
set pending $sram_clock_pins
for {set pass 0} {$pass < 4 && [llength $pending] > 0} {incr pass} {
  foreach clock_pin $pending {
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set start ""
    set start_arrival 0.0
    foreach candidate $tree_buffers {
      lassign $candidate inst arrival
      lassign [$inst getLocation] x y
      set stages [expr {max(1, int(ceil(double(abs($x - $pin_x) + abs($y - $pin_y)) / $step)))}]
      set predicted [expr {$arrival + $stages * $stage_delay + [dict get $correction $clock_pin]}]
      if {$predicted <= $target - 10.0 && ($start eq "" || $predicted > $start_arrival)} {
        set start $inst
        set start_arrival $predicted
      }
    }
    if {$start eq ""} {
      set start_net $root_net
      set start_x $pin_x
      set start_y $pin_y
    } else {
      set start_net [[$start findITerm A] getNet]
      lassign [$start getLocation] start_x start_y
    }
    set stages [expr {max(1, int(ceil(double(abs($start_x - $pin_x) + abs($start_y - $pin_y)) / $step)))}]
    set net $start_net
    set buffers {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {$start_x + ($pin_x - $start_x) * $stage / $stages}]
      set y [expr {$start_y + ($pin_y - $start_y) * $stage / $stages}]
      set net [add_clock_buffer $block $clock_buffer $net $x $y]
      lappend buffers [$net getFirstOutput]
    }
    puts [format "pass %d %s/clk from the input of %s, %d stages, predicted %.1f ps" $pass \
      [[$clock_pin getInst] getName] [expr {$start eq "" ? "the root" : [$start getName]}] $stages $start_arrival]
    $clock_pin connect $net
    dict set chain_end $clock_pin $net
    dict set chain_buffers $clock_pin [list $buffers $start_arrival]
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set late {}
  foreach clock_pin $pending {
    set arrival [rise_arrival [[$clock_pin getInst] getName]/clk]
    lassign [dict get $chain_buffers $clock_pin] buffers predicted
    puts [format "pass %d %s/clk clock %.1f ps" $pass [[$clock_pin getInst] getName] $arrival]
    if {$arrival <= $target + 10.0 || $pass == 3} {
      continue
    }
    dict set correction $clock_pin [expr {[dict get $correction $clock_pin] + $arrival - $predicted}]
    $clock_pin disconnect
    foreach iterm [lreverse $buffers] {
      set output_net [[[$iterm getInst] findITerm Y] getNet]
      odb::dbInst_destroy [$iterm getInst]
      odb::dbNet_destroy $output_net
    }
    lappend late $clock_pin
  }
  set pending $late
}

# Each round measures every SRAM clock and adds buffers beside the pins that are still
# early, about one for each 18 ps missing.
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set early 0
  foreach clock_pin $sram_clock_pins {
    set pin_name [[$clock_pin getInst] getName]/clk
    set arrival [rise_arrival $pin_name]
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

# scan order by clock arrival
source $script_dir/scan_order.tcl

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

# The scan enable and test mode nets are held constant in both modes, and repair skips a
# net under case analysis. The gate clones joined their loads after the placement stage's
# repair, so they are released for the electrical repair here (run SO4 found 406 test-enable
# pins over the slew limit, left to an ECO that has no wire estimate for its new nets).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
