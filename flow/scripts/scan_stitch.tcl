set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set reg_chain 15

source [file dirname [info script]]/scan_procs.tcl

# flops and reset synchronizers by clock
set clock_of [flop_clocks $block]
set flops [dict create clk_core {} clk_reg {}]
dict for {inst clock} $clock_of {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already on a chain"
  }
  dict lappend flops $clock $inst
}

# north through the west half, south through the east half
proc by_location {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[$inst getLocation]]
  }
  set placed [lsort -integer -index 1 $placed]
  set middle [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$middle - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $middle end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

foreach inst [concat [dict get $flops clk_core] [dict get $flops clk_reg]] {
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
}

# clk_core stripes, west to east
set core_flops {}
foreach inst [dict get $flops clk_core] {
  lappend core_flops [list $inst {*}[$inst getLocation]]
}
set core_flops [lmap entry [lsort -integer -index 1 $core_flops] {lindex $entry 0}]
set core_chains [expr {$chain_count - 1}]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  dict set chains $chain [by_location [lrange $core_flops $first $last]]
}

# the clk_reg flops have a chain of their own, so no chain mixes clocks or needs a lockup latch
dict set chains $reg_chain [by_location [dict get $flops clk_reg]]

# no chain ends on a synchronizer's first stage
dict for {chain members} $chains {
  set end [expr {[llength $members] - 1}]
  set last $end
  while {$last >= 0 && [first_stage [lindex $members $last] $clock_of]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {$last != $end} {
    set tail [lindex $members $last]
    set members [lreplace $members $last $last]
    dict set chains $chain [linsert $members end $tail]
    puts "scan_stitch: chain $chain ends on [$tail getName], moved past [expr {$end - $last}] flops that sample another clock or a reset"
  }
}

# the net that a scan input drives, past the port buffer if the flow has placed one
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# stitch
# SDFH has only QN, so every stage inverts the shifted data.
set output_gate [$db findMaster AND2x2_ASAP7_75t_L]
dict for {chain members} $chains {
  set previous [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      $output connect $previous
    }
  }

  # The scan output is gated by scan enable, so it stays low in functional operation
  # and keeps the port load off the last flop.
  set last [lindex $members end]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old_driver [$driver getInst]
    if {[string match BUF* [[$old_driver getMaster] getName]]} {
      odb::dbInst_destroy $old_driver
    } else {
      $driver disconnect
    }
  }
  set gate [odb::dbInst_create $block $output_gate "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$last findITerm SE] getNet]
  [$gate findITerm Y] connect $port_net
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
}

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan_stitch: [dict size $chains] chains"
dict for {chain members} $chains {
  puts [format "  chain %2d  %-8s %5d flops  %s to %s" $chain [dict get $clock_of [lindex $members 0]] \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
