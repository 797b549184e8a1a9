set block [ord::get_db_block]
source $script_dir/scan_procs.tcl

# The chains are stitched again once the tree exists, in the order of a walk down each clock's
# tree. A shift step between two flops is checked for hold against the skew between their
# clock pins, plus the derate on the part of the two clock paths that they do not share.
# Consecutive flops on one leaf share all but the last wire, and consecutive leaves in the
# walk share all but their last stages, so few steps need a hold buffer. At each branch the
# later-clocked side is taken first, so the step into the next branch goes to an earlier
# clock where the tree allows it. The walk of clk_core is then cut into 15 chains of equal
# length, and clk_reg keeps its own chain.

# clock arrival at the fast corner, where shift hold is tightest
proc clock_arrival {flop} {
  set vertex [lindex [[get_pins [$flop getName]/CLK] vertices] 0]
  return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] * 1e12}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc step_length {from to} {
  lassign [pin_xy $from] x0 y0
  lassign [pin_xy $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc chain_length {members} {
  set length 0
  set previous ""
  foreach flop $members {
    if {$previous ne ""} {
      incr length [step_length [$previous findITerm QN] [$flop findITerm SI]]
    }
    set previous $flop
  }
  return $length
}

# The tree below a clock net, as nested branches. Each is a list of its latest arrival, its
# centre, and either its flops (a leaf) or its branches.
proc tree_branch {net depth} {
  global scan_member arrival_of
  if {$depth > 64} {
    error "scan_order: clock tree deeper than 64 levels at [$net getName]"
  }
  set branches {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $scan_member $inst] && $pin eq "CLK"} {
      lappend flops $inst
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      set branch [tree_branch $output [expr {$depth + 1}]]
      if {[lindex $branch 0] ne ""} {
        lappend branches $branch
      }
    }
  }
  if {[llength $flops] > 0} {
    set x_sum 0
    set y_sum 0
    foreach flop $flops {
      lassign [pin_xy [$flop findITerm SI]] x y
      incr x_sum $x
      incr y_sum $y
    }
    set latest [tcl::mathfunc::max {*}[lmap flop $flops {dict get $arrival_of $flop}]]
    lappend branches [list $latest [expr {$x_sum / [llength $flops]}] [expr {$y_sum / [llength $flops]}] leaf $flops]
  }
  if {[llength $branches] == 0} {
    return {{} 0 0 node {}}
  }
  set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 0}]]
  set x [expr {[::tcl::mathop::+ {*}[lmap branch $branches {lindex $branch 1}]] / [llength $branches]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap branch $branches {lindex $branch 2}]] / [llength $branches]}]
  return [list $latest $x $y node $branches]
}

# Flops of a branch in walk order, from the point x y. At each branch point the latest side
# goes first, except that of the sides within scan_tolerance ps of the latest one the
# nearest goes first. Within a leaf the flops go nearest first.
set scan_tolerance 3.0

proc branch_walk {branch x y} {
  global scan_tolerance
  lassign $branch latest centre_x centre_y kind content
  set order {}
  if {$kind eq "leaf"} {
    set flops $content
    while {[llength $flops] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach flop $flops {
        lassign [pin_xy [$flop findITerm SI]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $flops $best]
      set flops [lreplace $flops $best $best]
      lappend order $flop
      lassign [pin_xy [$flop findITerm QN]] x y
    }
    return [list $order $x $y]
  }
  set remaining $content
  while {[llength $remaining] > 0} {
    set top [tcl::mathfunc::max {*}[lmap side $remaining {lindex $side 0}]]
    set best -1
    set best_distance -1
    set index 0
    foreach side $remaining {
      if {[lindex $side 0] >= $top - $scan_tolerance} {
        set distance [expr {abs([lindex $side 1] - $x) + abs([lindex $side 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    lassign [branch_walk [lindex $remaining $best] $x $y] flops x y
    lappend order {*}$flops
    set remaining [lreplace $remaining $best $best]
  }
  return [list $order $x $y]
}

# no chain ends on a synchronizer's first stage
proc safe_end {chain order clock_of} {
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [first_stage [lindex $order $last] $clock_of]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_order: chain $chain holds only synchronizer first stages"
  }
  if {$last == [llength $order] - 1} {
    return $order
  }
  set tail [lindex $order $last]
  return [linsert [lreplace $order $last $last] end $tail]
}

# chains as placement stitched them
set old_chains [scan_chains $block]
set clock_of [flop_clocks $block]
estimate_parasitics -placement
sta::worst_slack_cmd max

set scan_member [dict create]
set arrival_of [dict create]
set length_before 0
dict for {chain members} $old_chains {
  incr length_before [chain_length $members]
  foreach flop $members {
    dict set scan_member $flop [dict get $clock_of $flop]
    dict set arrival_of $flop [clock_arrival $flop]
  }
}

# walk of each clock's tree
set reg_chain 15
set chains [dict create]
foreach clock {clk_core clk_reg} {
  set start_flop [lindex [dict get $old_chains [expr {$clock eq "clk_reg" ? $reg_chain : 0}]] 0]
  set root [[$block findBTerm $clock] getNet]
  set walk [lindex [branch_walk [tree_branch $root 0] {*}[pin_xy [$start_flop findITerm SI]]] 0]
  set walk [lmap flop $walk {expr {[dict get $scan_member $flop] eq $clock ? $flop : [continue]}}]
  set expected [llength [lmap {flop flop_clock} $scan_member {expr {$flop_clock eq $clock ? $flop : [continue]}}]]
  if {[llength $walk] != $expected} {
    error "scan_order: the walk of $clock reaches [llength $walk] of its $expected scan flops"
  }
  if {$clock eq "clk_reg"} {
    dict set chains $reg_chain [safe_end $reg_chain $walk $clock_of]
    continue
  }
  for {set chain 0} {$chain < $reg_chain} {incr chain} {
    set first [expr {$chain * [llength $walk] / $reg_chain}]
    set last [expr {($chain + 1) * [llength $walk] / $reg_chain - 1}]
    dict set chains $chain [safe_end $chain [lrange $walk $first $last] $clock_of]
  }
}

# stitch again, then take out the buffers that fed the old order alone
set length_after 0
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  restitch_chain $block $chain $members
  set gate [$block findInst scan_out_gate_$chain]
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED
  incr length_after [chain_length $members]
}
set removed [remove_unloaded_buffers $block]
detailed_placement

puts "scan_order: [dict size $chains] chains, buffers left without a load removed: $removed"
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set leaves [llength [lsort -unique [lmap flop $members {[$flop findITerm CLK] getNet}]]]
  puts [format "  chain %2d  %-8s %5d flops on %3d clock nets  %s to %s" $chain \
    [dict get $clock_of [lindex $members 0]] [llength $members] $leaves \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts [format "scan_order: shift step length %.1f um before, %.1f um after" \
  [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
