set block [ord::get_db_block]
set db [ord::get_db]

# scan enable, behind the port buffer if the flow has placed one
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
  set port_buffer [[lindex $enable_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable_net [[$port_buffer findITerm Y] getNet]
  }
}

# plain flops
set plain {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_} $master]} {
    lappend plain $inst
  } elseif {[$inst isBlock] || [regexp {^(SDF[HL]x|ICGx)} $master]} {
    continue
  } elseif {[regexp {^DFFASRHQNx} $master]} {
    # the reset synchronizers have no scan twin and stay off the chains
    incr kept
  } elseif {[[$inst getMaster] isSequential]} {
    error "scan_swap: [$inst getName] is a $master, which has no scan twin"
  }
}

# D to QN of the plain flop maps to D to QN of the scan flop, so function is kept.
# SI stays open until the chains are stitched after placement.
set swapped [dict create]
foreach inst $plain {
  set name [$inst getName]
  regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDF${edge}x${size}_ASAP7_75t_$vt for $name"
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net

  if {$status ne "NONE"} {
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus $status
  }
  dict incr swapped [$scan_master getName]
}

puts "scan_swap: [llength $plain] flops replaced, $kept with an asynchronous reset kept off the chains"
dict for {master count} $swapped {
  puts [format "  %-24s %6d" $master $count]
}
