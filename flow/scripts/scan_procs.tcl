# clock port behind buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage takes another clock's flop through buffers or inverters
# alone. A reset chain's first stage takes a reset synchronizer or a reset port.
# Flops that capture held data under a clock gate look alike and are kept off the end too.
proc first_stage {flop clock_of} {
  set clock [dict get $clock_of $flop]
  set waiting [list [list [[$flop findITerm D] getNet] 1]]
  set seen [dict create]
  while {[llength $waiting] && [dict size $seen] < 2000} {
    set waiting [lassign $waiting entry]
    lassign $entry net plain
    if {$net eq "NULL" || [dict exists $seen $net,$plain]} {
      continue
    }
    dict set seen $net,$plain 1
    foreach bterm [$net getBTerms] {
      if {[string match rst_* [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_of $inst]} {
      if {[string match DFFASRHQN* $master] || ($plain && [dict get $clock_of $inst] ne $clock)} {
        return 1
      }
      continue
    }
    if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set onward [expr {$plain && [regexp {^(BUF|INV|HB)} $master]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend waiting [list [$iterm getNet] $onward]
      }
    }
  }
  return 0
}

# clock of every scan flop and reset synchronizer
proc flop_clocks {block} {
  set clock_of [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF[HL]x|DFFASRHQNx)} $master]} {
      continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_core clk_reg}} {
      error "scan: [$inst getName] is clocked from '$clock', not clk_core or clk_reg"
    }
    dict set clock_of $inst $clock
  }
  return $clock_of
}

# The scan input a net feeds, through buffers that repair added. Exactly one is allowed.
proc scan_load {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend waiting $output
        }
      } elseif {[regexp {^scan_out_gate_[0-9]+$} [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend found $iterm
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# chains traced from the scan inputs, with the net that feeds each chain's first flop
proc scan_chains {block} {
  global scan_head
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set members {}
    set iterm [scan_load [$bterm getNet]]
    if {$iterm eq ""} {
      error "scan: scan_in\[$chain\] reaches no flop"
    }
    set scan_head($chain) [$iterm getNet]
    while {$iterm ne "" && [[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
      if {[llength $members] > 100000} {
        error "scan: chain $chain does not end"
      }
      lappend members $flop
      set iterm [scan_load [[$flop findITerm QN] getNet]]
    }
    if {$iterm eq "" || [[$iterm getInst] getName] ne "scan_out_gate_$chain"} {
      error "scan: chain $chain does not end on scan_out_gate_$chain"
    }
    dict set chains $chain $members
  }
  return $chains
}

# connects a chain's flops in the given order
proc restitch_chain {block chain order} {
  global scan_head
  set previous $scan_head($chain)
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set gate_input [[$block findInst scan_out_gate_$chain] findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
}

# Buffers left without a load once the chains are stitched again, and their nets, are
# removed. Returns the count removed.
proc remove_unloaded_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [$output getBTermCount] > 0} {
        continue
      }
      if {[llength [$output getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}
