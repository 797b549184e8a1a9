set flow_scripts flow/scripts
source $flow_scripts/settings.tcl

set base_db build/ssa960/6_final.odb
if {[info exists ::env(M1_BASE_DB)]} {
  set base_db $::env(M1_BASE_DB)
}
set base_spef build/ssa960/views/ssa.spef
if {[info exists ::env(M1_BASE_SPEF)]} {
  set base_spef $::env(M1_BASE_SPEF)
}
set reports $build_dir/reports
file mkdir $reports

read_db $base_db
set block [ord::get_db_block]
set db [ord::get_db]
source $flow_scripts/read_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $base_spef
read_spef -corner fast $base_spef
source $flow_scripts/eco_procs.tcl
global_route -start_incremental

# The worst setup slack at SS through a cut, less the delay that the spare gates and their
# wires add to it, must stay above this margin (derivation in the specification's section
# Spare cells). Hold at FF on the new paths must stay above its own margin.
set setup_margin 30.0
set hold_margin 5.0

# New wires are estimated at this many times their Manhattan span, on the mean signal layer
# of the platform.
set detour 1.5
set wire_resistance 0.0323
set wire_capacitance 0.173

# A new net longer than this gets a spare buffer.
set max_wire_length 75.0

# netlist queries

proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal change: anchor $name is missing from the base database"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "metal change: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal change: [$inst getName] has no output"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# the gate behind an input, through repair buffers
proc source_gate {iterm} {
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [net_driver [[pin [$driver getInst] A] getNet]]
  }
  if {$driver eq "NULL"} {
    error "metal change: no driver behind [pin_name $iterm]"
  }
  return [$driver getInst]
}

# nets of a signal's buffer and inverter tree, each with its polarity against the root
proc polarity_tree {root} {
  set tree [dict create]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] [list $net $polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} {
        continue
      }
      if {[is_buffer $inst] || [is_inverter $inst]} {
        set output [[output_pin $inst] getNet]
        if {$output ne "NULL"} {
          lappend queue $output [expr {$polarity ^ [is_inverter $inst]}]
        }
      }
    }
  }
  return $tree
}

proc tree_net {tree name polarity} {
  if {![dict exists $tree $name] || [lindex [dict get $tree $name] 1] != $polarity} {
    return NULL
  }
  return [lindex [dict get $tree $name] 0]
}

# the tree net of the given polarity with a pin nearest to a point
proc nearest_tree_net {tree polarity xy} {
  set best NULL
  set best_distance 1e9
  dict for {name entry} $tree {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      set distance [distance_um [pin_xy $iterm] $xy]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq "NULL"} {
    error "metal change: the tree has no net of polarity $polarity"
  }
  return $best
}

# logic functions
# A net's function is evaluated over every state of the flops and ports that feed it, with
# the cell functions of the kit's Liberty.

proc cell_function {master pin} {
  global cell_functions
  set key $master/$pin
  if {![info exists cell_functions($key)]} {
    set port [[lindex [get_lib_cells */$master] 0] find_liberty_port $pin]
    set function [$port function]
    if {$function eq ""} {
      error "metal change: $master/$pin has no function in Liberty"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} function
    set cell_functions($key) [string map {* && + ||} $function]
  }
  return $cell_functions($key)
}

proc cone_visit {net depth} {
  global cone_seen cone_sources cone_gates
  set name [$net getName]
  if {[info exists cone_seen($name)]} {
    return
  }
  set cone_seen($name) 1
  if {$depth > 12} {
    error "metal change: the cone of $name is deeper than 12 gates"
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] == 0} {
      error "metal change: net $name has no driver"
    }
    lappend cone_sources [list $name [[lindex [$net getBTerms] 0] getName] 0]
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    regsub {\$_[A-Za-z0-9_]+$} [string map {\\ {} [ _ ] {}} [$inst getName]] {} register
    lappend cone_sources [list $name $register [expr {[[$driver getMTerm] getName] eq "QN"}]]
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      cone_visit [$iterm getNet] [expr {$depth + 1}]
      lappend inputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  lappend cone_gates [list $name [cell_function [$master getName] [[$driver getMTerm] getName]] $inputs]
}

# Checks that a net computes the given expression of register states (q(NAME)) over
# exactly the given registers.
proc check_function {label net registers expected} {
  global cone_seen cone_sources cone_gates
  array unset cone_seen
  set cone_sources {}
  set cone_gates {}
  cone_visit $net 0
  set found [lsort -unique [lmap source $cone_sources {lindex $source 1}]]
  if {$found ne [lsort $registers]} {
    error "metal change: $label ([$net getName]) depends on $found, expected $registers"
  }
  set count [llength $found]
  if {$count > 16} {
    error "metal change: $label depends on $count registers"
  }
  for {set state 0} {$state < (1 << $count)} {incr state} {
    array unset q
    array unset value
    set index 0
    foreach register $found {
      set q($register) [expr {($state >> $index) & 1}]
      incr index
    }
    foreach source $cone_sources {
      lassign $source source_net register inverted
      set value($source_net) [expr {$q($register) ^ $inverted}]
    }
    foreach gate $cone_gates {
      lassign $gate gate_net function inputs
      array unset value_in
      foreach {pin input} $inputs {
        set value_in($pin) $value($input)
      }
      set value($gate_net) [expr [string map {value( value_in(} $function] ? 1 : 0]
    }
    if {$value([$net getName]) != [expr $expected ? 1 : 0]} {
      error "metal change: $label ([$net getName]) differs from its function at [array get q]"
    }
  }
  puts "metal change: $label is [$net getName], function checked over $count registers"
}

# timing

proc worst_slack {delay scene pins} {
  set ends [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# one pattern a pin, because an escaped name loses its escapes in a list of patterns
proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [pin_name $iterm]]
  }
  return $pins
}

proc format_slack {slack} {
  if {$slack eq ""} {
    return "unconstrained"
  }
  return [format %.1f $slack]
}

# New nets have no extracted parasitics. Each gets a pi model and an Elmore delay for its
# estimated wire, at both corners and for both checks.
proc estimate_wire {net} {
  global detour wire_resistance wire_capacitance
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_xy $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set length [expr {max($detour * $span, 1.0)}]
  set resistance [expr {$wire_resistance * $length}]
  set capacitance [expr {$wire_capacitance * $length}]
  set driver_pin [get_pins [pin_name $driver]]
  sta::set_pi_model $driver_pin [expr {$capacitance / 2}] $resistance [expr {$capacitance / 2}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      sta::set_elmore $driver_pin [get_pins [pin_name $iterm]] [expr {$resistance * $capacitance / 2}]
    }
  }
  return $length
}

# routed length, from the wire's paths
proc wire_length {net} {
  set length 0
  if {[$net getWire] eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$opcode != $odb::dbWireDecoder_TECH_VIA && $opcode != $odb::dbWireDecoder_VIA
              && $opcode != $odb::dbWireDecoder_RECT && $opcode != $odb::dbWireDecoder_ITERM
              && $opcode != $odb::dbWireDecoder_BTERM} {
      set last {}
    }
  }
  return [ord::dbu_to_microns $length]
}

# spare cells

proc spare_groups {} {
  global block
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9]+)_(\w+)$} [$inst getName] -> group kind]} {
      dict lappend groups $group $inst
    }
  }
  if {[dict size $groups] == 0} {
    error "metal change: the base database holds no spare cells"
  }
  return $groups
}

proc group_centre {members} {
  set boxes [lmap inst $members {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# A spare cell is free while every logic input (D of a flop) hangs on its group's tie
# cells and no cell outside the scan chain reads its output.
proc spare_free {inst} {
  global used
  if {[dict exists $used [$inst getName]]} {
    return 0
  }
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    return 0
  }
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$flop && $name in {CLK SE SI}} {
        continue
      }
      if {$net eq "NULL" || [$net getName] ni [list spare_${group}_low spare_${group}_high]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && !($flop && [[$load getMTerm] getName] eq "SI")} {
          return 0
        }
      }
    }
  }
  return 1
}

# The group nearest to the given pins with a free cell of each kind. A kind may name
# alternatives (buf2|buf4), and "flop" takes either of the group's clk_core flops, never
# the clk_reg ones.
proc choose_group {kinds points} {
  global spare_groups
  set best ""
  set best_distance 1e9
  dict for {group members} $spare_groups {
    set chosen {}
    foreach kind $kinds {
      set alternatives [expr {$kind eq "flop" ? {flop0 flop1} : [split $kind |]}]
      set cell NULL
      foreach inst $members {
        regexp {^spare_g[0-9]+_(\w+)$} [$inst getName] -> member_kind
        if {$member_kind in $alternatives && [spare_free $inst] && $inst ni $chosen} {
          set cell $inst
          break
        }
      }
      if {$cell eq "NULL"} {
        break
      }
      lappend chosen $cell
    }
    if {[llength $chosen] != [llength $kinds]} {
      continue
    }
    set centre [group_centre $members]
    set distance 0.0
    foreach point $points {
      set distance [expr {$distance + [distance_um $centre $point]}]
    }
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $group $chosen]
    }
  }
  if {$best eq ""} {
    error "metal change: no spare group has free cells of kinds $kinds"
  }
  return $best
}

# Spare cells and tie nets are don't-touch, which also stops a connection change. The mark
# is lifted for the change and set again.
proc connect_pin {iterm net} {
  set marked {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  global block new_nets
  if {[$block findNet $name] ne "NULL"} {
    error "metal change: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}

proc use_spare {role inst group} {
  global used
  dict set used [$inst getName] [list $role $group]
}

# an existing net of a signal's tree, nearest to the spare pin that it is connected to
proc tap {tree polarity iterm} {
  global tapped
  set net [nearest_tree_net $tree $polarity [pin_xy $iterm]]
  connect_pin $iterm $net
  dict set tapped [$net getName] $net
}

# Puts a spare buffer, from the free group nearest to the loads, between a net and some of
# its loads.
proc buffer_loads {net loads kind role} {
  global buffer_count
  set points [lmap iterm $loads {pin_xy $iterm}]
  lassign [choose_group [list $kind] $points] group cells
  set buffer [lindex $cells 0]
  use_spare $role $buffer $group
  set output [new_net m1_buffer_[incr buffer_count]]
  foreach iterm $loads {
    connect_pin $iterm $output
  }
  connect_pin [pin $buffer A] $net
  connect_pin [pin $buffer Y] $output
  estimate_wire $net
  estimate_wire $output
  puts "metal change: [$buffer getName] of $group drives [llength $loads] loads of [$net getName] as $role"
}

# anchors
# Flops keep their names from the netlist, and the gates that the change taps or cuts are found
# from them: the drivers of the two D pins, the gates that read out_start, and the two register
# decodes among the gates a few levels after the address and strobe flops, by their function.
# Repair buffers do not keep names either, so every connection is traced through them and its
# function checked.
set out_start [find_instance {u_segment_control.out_start$_SDFF_PP0_}]
set held_low [find_instance {u_reg_file.held_low[0]$_SDFF_PN0_}]
set write_data [find_instance {u_reg_bridge.access_wdata[0]$_DFF_P_}]
set reset_flop [find_instance {u_core_reset.tail$_DFF_P_}]
set finish_gate [source_gate [pin $out_start D]]
set low_word_gate [source_gate [pin $held_low D]]

proc register_name {inst} {
  regsub {\$_[A-Za-z0-9_]+$} [string map {\\ {} [ _ ] {}} [$inst getName]] {} register
  return $register
}

# logic gates within a few levels after a set of flops
proc gates_after {flops levels} {
  set nets {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set gates [dict create]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]
            || [[$inst getMaster] isSequential] || [dict exists $gates [$inst getName]]} {
          continue
        }
        dict set gates [$inst getName] $inst
        set output [output_pin $inst]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -index 0 -stride 2 [dict get $gates]]
}

# the gate whose output has the given function of exactly these registers; buffers and
# inverters are skipped, since the function is checked at a gate's own output
proc find_gate {label candidates registers expected} {
  set found {}
  foreach {name inst} $candidates {
    if {[is_buffer $inst] || [is_inverter $inst]} {
      continue
    }
    if {![catch {check_function $label [[output_pin $inst] getNet] $registers $expected}]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal change: [llength $found] gates make the $label"
  }
  return [lindex $found 0]
}

set decode_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]
      && [regexp {^u_reg_bridge\.access_(addr|valid|we)} [register_name $inst]]} {
    lappend decode_flops $inst
  }
}
set decode_gates [gates_after $decode_flops 4]
set address_bits {}
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend address_bits u_reg_bridge.access_addr_$bit
}
set write_function {
  !($q(u_reg_bridge.access_valid) && $q(u_reg_bridge.access_we)
    && !($q(u_reg_bridge.access_addr_6) || $q(u_reg_bridge.access_addr_7) || $q(u_reg_bridge.access_addr_8)
      || $q(u_reg_bridge.access_addr_9) || $q(u_reg_bridge.access_addr_10) || $q(u_reg_bridge.access_addr_11)
      || $q(u_reg_bridge.access_addr_12) || $q(u_reg_bridge.access_addr_13) || $q(u_reg_bridge.access_addr_14)
      || $q(u_reg_bridge.access_addr_15)))
}
set slot_function {
  !(!$q(u_reg_bridge.access_addr_5) && $q(u_reg_bridge.access_addr_4) && $q(u_reg_bridge.access_addr_3)
    && $q(u_reg_bridge.access_addr_2))
}
set write_registers [concat u_reg_bridge.access_valid u_reg_bridge.access_we [lrange $address_bits 4 end]]
set write_decode [find_gate "write strobe of the low page, active low" $decode_gates $write_registers $write_function]
set slot_decode [find_gate "slot 7 decode, active low" $decode_gates [lrange $address_bits 0 3] $slot_function]

# the gates that read out_start: the interleaver's accept, through an inverter, and the merge side's
set offer_gates {}
dict for {name entry} [polarity_tree [[pin $out_start QN] getNet]] {
  foreach iterm [[lindex $entry 0] getITerms] {
    set inst [$iterm getInst]
    # the scan input of the next flop on the chain is no functional load
    if {![$iterm isInputSignal] || [is_buffer $inst] || [is_inverter $inst]
        || [string match spare_* [$inst getName]] || [lsearch -exact $offer_gates $inst] >= 0
        || ([[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI")} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      error "metal change: flop [$inst getName] reads out_start at [pin_name $iterm]"
    }
    lappend offer_gates $inst
  }
}
set accept_gate NULL
foreach gate $offer_gates {
  dict for {name entry} [polarity_tree [[output_pin $gate] getNet]] {
    if {[string map {\\ {}} $name] eq "u_interleaver.accept" && [lindex $entry 1] == 1} {
      set accept_gate $gate
    }
  }
}
if {$accept_gate eq "NULL"} {
  error "metal change: none of the [llength $offer_gates] gates that read out_start makes u_interleaver.accept"
}
foreach {role inst} [list "write decode" $write_decode "slot decode" $slot_decode \
    "out_start D gate" $finish_gate "held_low\[0\] D gate" $low_word_gate] {
  puts "metal change: $role is [$inst getName] ([[$inst getMaster] getName])"
}
foreach gate $offer_gates {
  puts "metal change: out_start is read by [$gate getName] ([[$gate getMaster] getName])"
}

# core reset: the flop's QN is the reset low, with the copies of both polarities in its tree
set reset_tree [polarity_tree [[pin $reset_flop QN] getNet]]

# write strobe of the low page and slot 7, both active low
set write_tree [polarity_tree [[output_pin $write_decode] getNet]]
set slot_tree [polarity_tree [[output_pin $slot_decode] getNet]]

# write data bit 0, inverted at the flop's QN
set data_tree [polarity_tree [[pin $write_data QN] getNet]]

# out_start, inverted at the flop's QN, and every gate that reads it. out_start feeds only the
# interleaver's accept, so each of these gates computes part of it and takes the held offer.
set start_tree [polarity_tree [[pin $out_start QN] getNet]]
set offer_loads {}
foreach gate $offer_gates {
  set found {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [tree_net $start_tree [[$iterm getNet] getName] 1] ne "NULL"} {
      error "metal change: [$gate getName] reads out_start without inversion at [pin_name $iterm]"
    }
    if {[$iterm isInputSignal] && [tree_net $start_tree [[$iterm getNet] getName] 0] ne "NULL"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "metal change: [$gate getName] reads out_start on [llength $found] pins, not one"
  }
  lappend offer_loads [lindex $found 0]
}
set accept_tree [polarity_tree [[output_pin $accept_gate] getNet]]
set accept_found 0
dict for {name entry} $accept_tree {
  if {[string map {\\ {}} $name] eq "u_interleaver.accept" && [lindex $entry 1] == 1} {
    set accept_found 1
  }
}
if {!$accept_found} {
  error "metal change: [$accept_gate getName] does not make u_interleaver.accept through an inverter"
}

# out_start D: the AND gate of finish_last and the reset, low
set start_d [pin $out_start D]
if {[source_gate $start_d] ne $finish_gate} {
  error "metal change: out_start D is not driven by [$finish_gate getName]"
}
set reset_inputs 0
foreach iterm [$finish_gate getITerms] {
  if {[$iterm isInputSignal] && [tree_net $reset_tree [[$iterm getNet] getName] 0] ne "NULL"} {
    incr reset_inputs
  }
}
if {![string match AND* [[$finish_gate getMaster] getName]] || $reset_inputs != 1} {
  error "metal change: [$finish_gate getName] is not an AND with the core reset, low, on one input"
}

# held_low[0] D: low_word[0] of the read multiplexer
set held_d [pin $held_low D]
if {[source_gate $held_d] ne $low_word_gate} {
  error "metal change: held_low\[0\] D is not driven by [$low_word_gate getName]"
}


# timing before the change
# Each cut moves loads off an existing net onto a spare gate's output.
set cuts [list \
  "out_start to the accept gates" $offer_loads \
  "out_start D" [list $start_d] \
  "held_low\[0\] D" [list $held_d]]
set before [dict create]
foreach {label loads} $cuts {
  set pins [sta_pins $loads]
  dict set before $label [list [lsort -unique [lmap iterm $loads {[$iterm getNet] getName}]] \
    [worst_slack max slow $pins] [worst_slack min fast $pins]]
  puts "metal change: $label, worst setup slack at SS before [format_slack [worst_slack max slow $pins]] ps"
}

# Nets of the trees that the spare gates may tap take one more load.
set tap_before [dict create]
foreach tree [list $reset_tree $write_tree $slot_tree $data_tree $start_tree] {
  dict for {name entry} $tree {
    dict set tap_before $name [worst_slack max slow [sta_pins [list [net_driver [lindex $entry 0]]]]]
  }
}
foreach iterm [list $start_d $held_d] {
  dict set tap_before [[$iterm getNet] getName] [worst_slack max slow [sta_pins [list [net_driver [$iterm getNet]]]]]
}

# placement and masters, which the change must leave as they are
set placement [dict create]
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections_before [net_connections]

# spare groups
# CONTROL, its write decode and the read of bit 0 take one group beside the register file,
# the hold of the offer another beside segment_control's out_start flop.
set spare_groups [spare_groups]
set used [dict create]
set new_nets {}
set tapped [dict create]
set buffer_count 0

set register_points [list [pin_xy [output_pin $write_decode]] [pin_xy [output_pin $slot_decode]] \
  [pin_xy [pin $write_data QN]] [pin_xy $held_d] [pin_xy [output_pin $low_word_gate]]]
set roles {write_gate write_inverter hold_mux hold_reset hold_flop low_word_inverter read_gate}
lassign [choose_group {or2 inv1 ao22 nor2 flop inv2 oai21} $register_points] register_group cells
lassign $cells {*}$roles
foreach role $roles inst $cells {
  use_spare $role $inst $register_group
}

set offer_points [list [pin_xy [pin $out_start QN]] [pin_xy $start_d] [pin_xy [output_pin $finish_gate]]]
foreach iterm $offer_loads {
  lappend offer_points [pin_xy $iterm]
}
set roles {keep_gate start_gate start_inverter offer_gate}
lassign [choose_group {nor2 aoi21 inv1 or2} $offer_points] offer_group cells
lassign $cells keep_gate start_gate start_inverter offer_gate
foreach role $roles inst $cells {
  use_spare $role $inst $offer_group
}

# CONTROL write
# The flop takes control_write ? wdata[0] : hold unless the core reset is high, with
# control_write = write & low_page & slot 7.
set control_write_n [new_net m1_control_write_n]
tap $write_tree 0 [pin $write_gate A]
tap $slot_tree 0 [pin $write_gate B]
connect_pin [pin $write_gate Y] $control_write_n

set control_write [new_net m1_control_write]
connect_pin [pin $write_inverter A] $control_write_n
connect_pin [pin $write_inverter Y] $control_write

set hold_n [[pin $hold_flop QN] getNet]
if {$hold_n eq "NULL"} {
  set hold_n [new_net m1_hold_output_n]
  connect_pin [pin $hold_flop QN] $hold_n
} else {
  dict set tapped [$hold_n getName] $hold_n
}
set hold_next_n [new_net m1_hold_output_next_n]
connect_pin [pin $hold_mux A1] $control_write
tap $data_tree 0 [pin $hold_mux A2]
connect_pin [pin $hold_mux B1] $control_write_n
connect_pin [pin $hold_mux B2] $hold_n
connect_pin [pin $hold_mux Y] $hold_next_n

set hold_d [new_net m1_hold_output_d]
tap $reset_tree 1 [pin $hold_reset A]
connect_pin [pin $hold_reset B] $hold_next_n
connect_pin [pin $hold_reset Y] $hold_d
connect_pin [pin $hold_flop D] $hold_d

check_function "CONTROL write strobe, active low" $control_write_n \
  [concat u_reg_bridge.access_valid u_reg_bridge.access_we $address_bits] {
    !($q(u_reg_bridge.access_valid) && $q(u_reg_bridge.access_we)
      && !($q(u_reg_bridge.access_addr_6) || $q(u_reg_bridge.access_addr_7) || $q(u_reg_bridge.access_addr_8)
        || $q(u_reg_bridge.access_addr_9) || $q(u_reg_bridge.access_addr_10) || $q(u_reg_bridge.access_addr_11)
        || $q(u_reg_bridge.access_addr_12) || $q(u_reg_bridge.access_addr_13) || $q(u_reg_bridge.access_addr_14)
        || $q(u_reg_bridge.access_addr_15))
      && !$q(u_reg_bridge.access_addr_5) && $q(u_reg_bridge.access_addr_4) && $q(u_reg_bridge.access_addr_3)
      && $q(u_reg_bridge.access_addr_2))
  }

# read of CONTROL
# held_low[0] takes low_word[0] | (slot 7 & hold), since low_word[0] is 0 for slot 7.
set low_word [$held_d getNet]
dict set tapped [$low_word getName] $low_word
set low_word_n [new_net m1_low_word_0_n]
connect_pin [pin $low_word_inverter A] $low_word
connect_pin [pin $low_word_inverter Y] $low_word_n

set held_next [new_net m1_held_low_0_d]
tap $slot_tree 0 [pin $read_gate A1]
connect_pin [pin $read_gate A2] $hold_n
connect_pin [pin $read_gate B] $low_word_n
connect_pin [pin $read_gate Y] $held_next
connect_pin $held_d $held_next

# hold of the offer
# While held, out_start stays up (~reset & (finish_last | out_start & hold)) and the
# interleaver does not see it.
set keep [new_net m1_keep_offer]
tap $start_tree 0 [pin $keep_gate A]
connect_pin [pin $keep_gate B] $hold_n
connect_pin [pin $keep_gate Y] $keep

set finish [$start_d getNet]
dict set tapped [$finish getName] $finish
set start_next_n [new_net m1_out_start_d_n]
tap $reset_tree 0 [pin $start_gate A1]
connect_pin [pin $start_gate A2] $keep
connect_pin [pin $start_gate B] $finish
connect_pin [pin $start_gate Y] $start_next_n

set start_next [new_net m1_out_start_d]
connect_pin [pin $start_inverter A] $start_next_n
connect_pin [pin $start_inverter Y] $start_next
connect_pin $start_d $start_next

set offer_n [new_net m1_offer_n]
tap $start_tree 0 [pin $offer_gate A]
connect_pin [pin $offer_gate B] $keep
connect_pin [pin $offer_gate Y] $offer_n
foreach iterm $offer_loads {
  connect_pin $iterm $offer_n
}

# estimated wires
# Every net whose pins changed takes the estimate, the tapped and cut nets too, whose
# extracted parasitics no longer match their pins.
dict for {name net} $tapped {
  estimate_wire $net
}

# long wires
# A new net longer than the limit drives its loads through a spare buffer from the group
# nearest to them.
foreach net $new_nets {
  set length [estimate_wire $net]
  if {$length > $max_wire_length} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    buffer_loads $net $loads buf4|buf2 wire_buffer
  }
}

# hold at FF on the new paths
# A miss is mended with spare buffers in front of the pin that ends the new path, at most
# four on a pin.
set path_ends [dict create]
foreach iterm [concat [list [pin $hold_flop D] $start_d $held_d] $offer_loads] {
  for {set count 0} {1} {incr count} {
    set slack [worst_slack min fast [sta_pins [list $iterm]]]
    if {$slack eq "" || $slack >= $hold_margin} {
      break
    }
    if {$count == 4} {
      error "metal change: hold at FF through [pin_name $iterm] is [format_slack $slack] ps after four spare buffers"
    }
    buffer_loads [$iterm getNet] [list $iterm] buf2|buf4 hold_buffer
  }
  dict set path_ends [pin_name $iterm] [list [worst_slack max slow [sta_pins [list $iterm]]] $slack]
}

# every cut against its margin
set after [dict create]
foreach {label loads} $cuts {
  set pins [sta_pins $loads]
  set slack [worst_slack max slow $pins]
  dict set after $label $slack
  lassign [dict get $before $label] nets slack_before
  puts "metal change: $label, worst setup slack at SS [format_slack $slack_before] ps before,\
    [format_slack $slack] ps estimated after"
  if {$slack eq "" || $slack < $setup_margin} {
    error "metal change: $label keeps [format_slack $slack] ps of setup slack at SS, less than the margin of $setup_margin ps"
  }
}
set tap_after [dict create]
dict for {name net} $tapped {
  set slack [worst_slack max slow [sta_pins [list [net_driver $net]]]]
  dict set tap_after $name $slack
  if {$slack ne "" && $slack < $setup_margin} {
    error "metal change: tapped net $name keeps [format_slack $slack] ps of setup slack at SS, less than the margin of $setup_margin ps"
  }
}

# routing of the changed nets
# Every net whose pins changed loses its wires and is routed again, as in the ECO rounds, and
# every other net keeps its wires. No cell is placed, so there is no legalization and the
# fill stays.
set changed_nets [dict create]
dict for {name terms} [net_connections] {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $terms} {
    dict set changed_nets $name [$block findNet $name]
  }
}
set old_lengths [dict create]
dict for {name net} $changed_nets {
  dict set old_lengths $name [wire_length $net]
}
puts "metal change: [dict size $changed_nets] changed nets to route"
route_nets $changed_nets metal
dict for {name net} $changed_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "metal change: changed net $name has no wire after routing"
  }
}

# base layers
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement $name]
      || [dict get $placement $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] || [dict size $placement] != [llength [$block getInsts]]} {
  error "metal change: [llength $moved] cells differ from the base database, first [lindex $moved 0]"
}

write_db $build_dir/6_eco.odb

# reports
set report [open $reports/metal_change.txt w]
puts $report "base database $base_db, parasitics $base_spef"
puts $report "constraints $::env(SDC), clk_core period [get_property [get_clocks clk_core] period] ps"
puts $report "setup margin $setup_margin ps at SS, hold margin $hold_margin ps at FF, new wires estimated at $detour times their span"
puts $report ""
puts $report "spare cells"
puts $report [format "%-18s %-22s %-20s %-6s %s" role instance cell group "distance to loads (um)"]
dict for {name entry} $used {
  lassign $entry role group
  set inst [$block findInst $name]
  set output [output_pin $inst]
  set distances {}
  if {[$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend distances [format %.1f [distance_um [pin_xy $output] [pin_xy $iterm]]]
      }
    }
  }
  puts $report [format "%-18s %-22s %-20s %-6s %s" $role $name [[$inst getMaster] getName] $group [join $distances " "]]
}
puts $report ""
puts $report "nets cut"
puts $report [format "%-30s %-24s %-30s %10s %10s %12s" cut net "loads moved" "setup SS" "hold FF" "estimate SS"]
foreach {label loads} $cuts {
  lassign [dict get $before $label] nets setup hold
  puts $report [format "%-30s %-24s %-30s %10s %10s %12s" $label [join $nets " "] \
    [string map {\\ {}} [join [lmap iterm $loads {pin_name $iterm}] " "]] [format_slack $setup] [format_slack $hold] \
    [format_slack [dict get $after $label]]]
}
puts $report "(worst slack in ps through the moved loads on the base database, and estimated after the change)"
puts $report ""
puts $report "nets tapped"
puts $report [format "%-30s %10s %12s" net "setup SS" "estimate SS"]
dict for {name net} $tapped {
  set slack ""
  if {[dict exists $tap_before $name]} {
    set slack [dict get $tap_before $name]
  }
  puts $report [format "%-30s %10s %12s" $name [format_slack $slack] [format_slack [dict get $tap_after $name]]]
}
puts $report "(worst slack in ps through the net's driver, on the base database and estimated after the change)"
puts $report ""
puts $report "ends of the new paths"
puts $report [format "%-48s %12s %12s" pin "estimate SS" "estimate FF"]
dict for {name slacks} $path_ends {
  lassign $slacks setup hold
  puts $report [format "%-48s %12s %12s" [string map {\\ {}} $name] [format_slack $setup] [format_slack $hold]]
}
puts $report "(worst setup slack at SS and hold slack at FF in ps through the pin, estimated after the change)"
puts $report ""
puts $report "new nets"
puts $report [format "%-28s %6s %14s" net pins "routed (um)"]
set total 0.0
foreach net $new_nets {
  set length [wire_length $net]
  set total [expr {$total + $length}]
  puts $report [format "%-28s %6d %14.1f" [$net getName] [llength [$net getITerms]] $length]
}
puts $report [format "%-28s %6s %14.1f" total "" $total]
puts $report ""
puts $report "existing nets routed again"
puts $report [format "%-28s %6s %14s %14s" net pins "before (um)" "routed (um)"]
set new_names [lmap net $new_nets {$net getName}]
dict for {name length} $old_lengths {
  set net [$block findNet $name]
  if {$name in $new_names} {
    continue
  }
  puts $report [format "%-28s %6d %14.1f %14.1f" $name [llength [$net getITerms]] $length [wire_length $net]]
}
puts $report ""
puts $report "[dict size $changed_nets] nets changed their pins and were routed again, every other wire was kept apart from the nets that the log names as meeting a pin on a gcell line"
puts $report "cells added 0, removed 0, moved 0, resized 0"
close $report

set list [open $reports/spares_used.txt w]
foreach name [lsort [dict keys $used]] {
  puts $list $name
}
close $list

# pins of each change, for the timing report on the extracted layout
set points [open $reports/change_points.txt w]
foreach {label loads} $cuts {
  puts $points [join [concat [list [string map {{ } _} $label]] [lmap iterm $loads {pin_name $iterm}]] \t]
}
puts $points [join [list CONTROL_D [pin_name [pin $hold_flop D]]] \t]
close $points
