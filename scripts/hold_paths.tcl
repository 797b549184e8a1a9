# usage: ODB=<database> SPEF=<parasitics> SDC=<constraints> CORNER=<slow|fast> \
#   openroad -threads 4 -no_splash -exit scripts/hold_paths.tcl
foreach name {ODB SPEF SDC CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_paths: $name is not set"
  }
}
foreach name {ODB SPEF SDC} {
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "hold_paths: $name '$::env($name)' is not a readable file"
  }
}
set corner_name $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner_name]} {
  error "hold_paths: CORNER must be slow or fast, not '$corner_name'"
}
set corner [dict get {slow SS fast FF} $corner_name]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../flow/scripts/views_libraries.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# cell roles
# Buffers that the repair steps put inside a chain are passed like the hold buffers but not
# counted as such. The port buffers are passed too and mark the chain as a port path.
proc role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    if {![regexp {^(HB|BUF)} $master]} {
      error "hold_paths: $name is a $master, not a buffer"
    }
    return hold
  }
  if {[string match BUF* $master]} {
    if {[regexp {^(input|output)[0-9]+$|^scan_out_buffer_[0-9]+$} $name]} {
      return port
    }
    if {[regexp {^(place|wire|max_length|load_slew|rebuffer|split)[0-9]+$} $name]} {
      return repair
    }
  }
  return cell
}

proc flop_edge {master} {
  if {[regexp {^(SDF|DFFASR|DFF)([HL])} $master -> family level]} {
    return [dict get {H rise L fall} $level]
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "hold_paths: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# real driver of a net behind buffers, with the number of hold and other buffers passed
proc driver_of {net through_hold} {
  set holds 0
  set buffers 0
  set visited [dict create]
  while {![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $holds $buffers]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none $net $holds $buffers]
    }
    set inst [$driver getInst]
    switch [role $inst] {
      hold {
        if {!$through_hold} {
          return [list hold $inst $holds $buffers]
        }
        incr holds
      }
      repair -
      port {
        incr buffers
      }
      default {
        return [list pin $driver $holds $buffers]
      }
    }
    set net [pin_net $inst A]
  }
  error "hold_paths: buffer loop through net [$net getName]"
}

# loads behind buffers, from the output of a chain's first hold buffer
proc walk_chain {root} {
  set holds [list $root]
  set buffers 0
  set loads {}
  set queue [list [pin_net $root Y]]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} {
      error "hold_paths: buffer loop through net [$net getName]"
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [role $inst] {
        hold {
          lappend holds $inst
          lappend queue [pin_net $inst Y]
        }
        repair {
          incr buffers
          lappend queue [pin_net $inst Y]
        }
        port {
          incr buffers
          lappend loads [list port_buffer $iterm]
          lappend queue [pin_net $inst Y]
        }
        default {
          lappend loads [list pin $iterm]
        }
      }
    }
  }
  return [list $holds $buffers $loads]
}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[flop_edge [$master getName]] ne ""} {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
      return scan_input
    }
    return flop
  }
  return logic
}

proc is_flop_output {iterm} {
  return [expr {[flop_edge [[[$iterm getInst] getMaster] getName]] ne ""
    && [[$iterm getMTerm] getName] in {QN Q}}]
}

# hold buffers
set hold_buffers {}
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[role $inst] eq "hold"} {
    lappend hold_buffers $inst
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
if {[llength $hold_buffers] == 0} {
  error "hold_paths: $::env(ODB) holds no hold buffer (hold<N>)"
}

# chains
set chains {}
set chained 0
foreach inst $hold_buffers {
  set source [driver_of [pin_net $inst A] 0]
  if {[lindex $source 0] eq "hold"} {
    continue
  }
  lassign [walk_chain $inst] holds buffers loads
  if {[llength $loads] == 0} {
    error "hold_paths: the chain from [$inst getName] reaches no load"
  }
  lappend chains [dict create driver $source holds $holds buffers $buffers loads $loads]
  incr chained [llength $holds]
}
if {$chained != [llength $hold_buffers]} {
  error "hold_paths: $chained of [llength $hold_buffers] hold buffers lie on a chain from a driver"
}

# classes
set classes {shift_same shift_different shift_mixed functional port other}
foreach class $classes {
  dict set chain_count $class 0
  dict set buffer_count $class 0
}
set functional_loads [dict create flop 0 sram 0 logic 0]
set shift_chains {}
set repair_buffers 0
foreach chain $chains {
  lassign [dict get $chain driver] driver_kind driver
  if {$driver_kind eq "none"} {
    error "hold_paths: the chain from [[lindex [dict get $chain holds] 0] getName] has no driver"
  }
  set kinds [dict create]
  foreach load [dict get $chain loads] {
    lassign $load kind object
    if {$kind eq "pin"} {
      set kind [load_kind $object]
    }
    dict lappend kinds $kind $object
  }
  set port_load [expr {[dict exists $kinds port] || [dict exists $kinds port_buffer]}]
  if {$driver_kind eq "port" || $port_load} {
    set class port
  } elseif {[dict keys $kinds] eq "scan_input" && [is_flop_output $driver]} {
    set launch [$driver getInst]
    set leaf [[$launch findITerm CLK] getNet]
    set same 0
    set captures [dict get $kinds scan_input]
    foreach iterm $captures {
      if {[[[$iterm getInst] findITerm CLK] getNet] eq $leaf} {
        incr same
      }
    }
    if {$same == [llength $captures]} {
      set class shift_same
    } elseif {$same == 0} {
      set class shift_different
    } else {
      set class shift_mixed
    }
    lappend shift_chains [list $launch [lmap iterm $captures {$iterm getInst}] [llength [dict get $chain holds]]]
  } elseif {[dict keys $kinds] ne "scan_input"} {
    set class functional
    foreach kind {flop sram logic} {
      if {[dict exists $kinds $kind]} {
        dict incr functional_loads $kind
      }
    }
  } else {
    set class other
  }
  dict incr chain_count $class
  dict incr buffer_count $class [llength [dict get $chain holds]]
  incr repair_buffers [dict get $chain buffers]
}

# every shift step, with or without hold buffers
set scan_inputs 0
set sources [dict create step 0 port 0 other 0 unconnected 0]
set steps {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL"} {
    error "hold_paths: [$inst getName] ([[$inst getMaster] getName]) has no SI pin"
  }
  incr scan_inputs
  if {[$iterm getNet] eq "NULL"} {
    dict incr sources unconnected
    continue
  }
  lassign [driver_of [$iterm getNet] 1] kind driver holds buffers
  if {$kind eq "pin" && [is_flop_output $driver]} {
    dict incr sources step
    lappend steps [list [$driver getInst] $inst $holds]
  } elseif {$kind eq "port"} {
    dict incr sources port
  } else {
    dict incr sources other
  }
}
if {[llength $steps] == 0} {
  error "hold_paths: no scan input is fed by a flop"
}

# timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

# Unused input ports carry no wire and are the only drivers allowed without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated_ports 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set expected $section $count
    dict set listed $section 0
  } elseif {$line eq ""} {
    continue
  } elseif {$section eq ""} {
    error "hold_paths: unexpected line in the parasitic annotation report: $line"
  } else {
    dict incr listed $section
    set bterm [$block findBTerm $line]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      error "hold_paths: driver $line has no parasitics in $::env(SPEF)"
    }
    incr unannotated_ports
  }
}
if {![info exists expected] || [dict size $expected] != 2 || $expected ne $listed} {
  error "hold_paths: cannot read the parasitic annotation report:\n$annotation"
}

# the slack report runs the arrival search
report_worst_slack -min

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    dict set clock_pins [[$iterm getInst] getName] $pin
  }
}
set scan_pins [dict create]
foreach pin [get_pins -hierarchical */SI] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    dict set scan_pins [[$iterm getInst] getName] $pin
  }
}

# late arrival of the active clock edge at a flop
proc clock_arrival {inst} {
  global clock_pins
  set name [$inst getName]
  if {![dict exists $clock_pins $name]} {
    error "hold_paths: $name has no timed clock pin"
  }
  set pin [dict get $clock_pins $name]
  set edge [flop_edge [[$inst getMaster] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL" || $path eq ""} {
    error "hold_paths: no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc scan_slack {inst} {
  global scan_pins
  set name [$inst getName]
  if {![dict exists $scan_pins $name]} {
    error "hold_paths: $name has no timed SI pin"
  }
  set pin [dict get $scan_pins $name]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "hold_paths: no hold check at [get_full_name $pin] (slack '$slack')"
  }
  return $slack
}

proc same_leaf {launch capture} {
  return [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}]
}

set chain_skews {}
foreach entry $shift_chains {
  lassign $entry launch captures holds
  foreach capture $captures {
    set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
    lappend chain_skews [list $skew [same_leaf $launch $capture] $holds]
  }
}

set step_skews {}
foreach entry $steps {
  lassign $entry launch capture holds
  set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
  lappend step_skews [list $skew [same_leaf $launch $capture] $holds]
}

# Hold repair releases scan enable and test mode so that the shift paths are timed, and the
# slacks at the scan inputs are read the same way.
unset_case_analysis [get_ports {scan_en test_mode}]
set step_skews [lmap entry $step_skews step $steps {
  linsert $entry end [scan_slack [lindex $step 1]]
}]

# 5 ps bins, with the empty ones between the ends
proc bin_of {skew} {
  return [expr {int(floor($skew / 5.0)) * 5}]
}

proc bin_label {bin} {
  return [format {%4d to %4d} $bin [expr {$bin + 5}]]
}

proc bin_range {entries} {
  set bins [lmap entry $entries {bin_of [lindex $entry 0]}]
  set range {}
  for {set bin [tcl::mathfunc::min {*}$bins]} {$bin <= [tcl::mathfunc::max {*}$bins]} {incr bin 5} {
    lappend range $bin
  }
  return $range
}

proc lookup {counts key} {
  if {[dict exists $counts $key]} {
    return [dict get $counts $key]
  }
  return 0
}

# report
puts ""
puts "hold paths of $::env(ODB)"
puts "corner $corner_name ($corner libraries), parasitics $::env(SPEF), constraints $::env(SDC)"
puts "drivers without parasitics: $unannotated_ports unused input ports, no other"
puts "skew: capture flop clock arrival minus launch flop clock arrival in ps, late arrival of the"
puts "active edge, propagated clocks with the SDC derates"

puts ""
puts [format "%-28s %8s" "hold buffer master" buffers]
foreach master [lsort [dict keys $hold_masters]] {
  puts [format "%-28s %8d" $master [dict get $hold_masters $master]]
}
puts [format "%-28s %8d" total [llength $hold_buffers]]
puts "repair and port buffers passed inside chains: $repair_buffers"

set labels {
  shift_same      "shift, same clock leaf"
  shift_different "shift, different leaves"
  shift_mixed     "shift, mixed leaves"
  functional      "functional"
  port            "port"
  other           "other"
}
puts ""
puts [format "%-28s %8s %8s" class chains buffers]
set total_chains 0
set total_buffers 0
foreach class $classes {
  puts [format "%-28s %8d %8d" [dict get $labels $class] [dict get $chain_count $class] [dict get $buffer_count $class]]
  incr total_chains [dict get $chain_count $class]
  incr total_buffers [dict get $buffer_count $class]
}
puts [format "%-28s %8d %8d" total $total_chains $total_buffers]
if {$total_buffers != [llength $hold_buffers] || $total_chains != [llength $chains]} {
  error "hold_paths: the classes hold $total_buffers buffers in $total_chains chains, not [llength $hold_buffers] in [llength $chains]"
}
puts "functional chains with a load on a flop data pin [dict get $functional_loads flop],\
  on an SRAM [dict get $functional_loads sram], on logic [dict get $functional_loads logic]"

# shift-path chains
set counts [dict create]
foreach entry $chain_skews {
  lassign $entry skew same holds
  set bin [bin_of $skew]
  dict incr counts "$bin [expr {$same ? "same" : "different"}]"
  dict incr counts "$bin [expr {min($holds, 4)}]"
  dict incr counts "$bin buffers" $holds
}
puts ""
puts "shift-path chains by skew ([llength $chain_skews] pairs of launch and capture flop)"
puts [format "%-14s %6s %6s %7s %6s %6s %6s %6s %7s" "skew ps" same diff pairs 1 2 3 "4+" buffers]
foreach bin [bin_range $chain_skews] {
  set same [lookup $counts "$bin same"]
  set different [lookup $counts "$bin different"]
  puts [format "%-14s %6d %6d %7d %6d %6d %6d %6d %7d" [bin_label $bin] $same $different \
    [expr {$same + $different}] [lookup $counts "$bin 1"] [lookup $counts "$bin 2"] \
    [lookup $counts "$bin 3"] [lookup $counts "$bin 4"] [lookup $counts "$bin buffers"]]
}
puts "same: launch and capture clock pins on one net, diff: on two nets, 1 to 4+: hold buffers per chain"

# every shift step
set counts [dict create]
foreach entry $step_skews {
  lassign $entry skew same holds slack
  set bin [bin_of $skew]
  dict incr counts "$bin [expr {$same ? "same" : "different"}]"
  if {$holds > 0} {
    dict incr counts "$bin buffered"
    dict incr counts "$bin buffers" $holds
    dict lappend counts "$bin buffered_slacks" $slack
  } else {
    dict lappend counts "$bin slacks" $slack
  }
}

proc worst {counts key} {
  if {![dict exists $counts $key]} {
    return -
  }
  return [format %.1f [tcl::mathfunc::min {*}[dict get $counts $key]]]
}

proc median {counts key} {
  if {![dict exists $counts $key]} {
    return -
  }
  set values [lsort -real [dict get $counts $key]]
  return [format %.1f [lindex $values [expr {[llength $values] / 2}]]]
}

puts ""
puts "scan inputs $scan_inputs: fed by a flop [dict get $sources step], by a scan input port\
  [dict get $sources port], by other cells [dict get $sources other], unconnected [dict get $sources unconnected]"
puts "shift steps by skew (flop output to the next flop's scan input, with or without hold buffers)"
puts [format "%-14s %6s %6s %6s %8s %7s %6s   %-17s %s" "skew ps" same diff steps buffered buffers share \
  "slack unbuffered" "slack buffered"]
puts [format "%-14s %6s %6s %6s %8s %7s %6s %8s %8s %8s" "" "" "" "" "" "" "" worst median worst]
foreach bin [bin_range $step_skews] {
  set same [lookup $counts "$bin same"]
  set different [lookup $counts "$bin different"]
  set all [expr {$same + $different}]
  set buffered [lookup $counts "$bin buffered"]
  set share [expr {$all ? [format %.0f%% [expr {100.0 * $buffered / $all}]] : "-"}]
  puts [format "%-14s %6d %6d %6d %8d %7d %6s %8s %8s %8s" [bin_label $bin] $same $different $all \
    $buffered [lookup $counts "$bin buffers"] $share [worst $counts "$bin slacks"] \
    [median $counts "$bin slacks"] [worst $counts "$bin buffered_slacks"]]
}
puts "share: steps with a hold buffer, slack: hold slack in ps at the scan input with scan enable"
puts "and test mode released, as in hold repair"

set later 0
set later_buffered 0
set earlier_buffered 0
foreach entry $step_skews {
  lassign $entry skew same holds
  if {$skew > 0} {
    incr later
    if {$holds > 0} {
      incr later_buffered
    }
  } elseif {$holds > 0} {
    incr earlier_buffered
  }
}
set step_count [llength $step_skews]
puts [format "steps to a later-clocked flop (skew above 0): %d of %d (%.1f%%), %d of them with hold buffers" \
  $later $step_count [expr {100.0 * $later / $step_count}] $later_buffered]
puts [format "steps to an earlier or equally clocked flop: %d, %d of them with hold buffers" \
  [expr {$step_count - $later}] $earlier_buffered]
