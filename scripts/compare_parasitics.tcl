# usage: ODB=<database> SPEF=<extraction of the routed database> [PATHS=20]
#   openroad -threads 2 -exit scripts/compare_parasitics.tcl
# With the routed database (6_route.odb) the global routes are made afresh and the layer fit
# also runs against the detailed routes. With the database that the route stage writes after
# its repair (5_1_grt.odb) the estimate uses the stage's own global routes.
set flow_dir [file normalize [file dirname [info script]]/../flow/scripts]
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) [file dirname $::env(ODB)]
}
source $flow_dir/settings.tcl
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
} else {
  set sdc [file dirname $flow_dir]/../constraints/ssa_func.sdc
}
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
foreach file [list $::env(ODB) $::env(SPEF) $sdc] {
  if {![file readable $file]} {
    error "compare_parasitics: cannot read $file"
  }
}

# design as the route stage loads it
set ::env(SCAN_PORT_DELAYS) 1
read_db $::env(ODB)
set block [ord::get_db_block]
source $flow_dir/read_corners.tcl
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set scene [sta::find_scene slow]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= 7} {
    lappend routing_layers [$layer getName] [$layer getNumber]
  }
}

# path reports
# A point is {section pin edge cap slew delay time}, in ps and fF. Output pins carry a load,
# input pins do not, which splits cell delay from net delay.
proc report_path {options} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 3 {*}$options
  set text [sta::redirect_string_end]
  set path [dict create points {} crpr 0.0 setup 0.0 start "" end ""]
  set part launch
  set edges {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set path start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      lappend edges $time
    } elseif {[regexp {data arrival time$} $line]} {
      set part capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set path crpr $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> delay]} {
      dict set path setup $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set path slack $slack
    } elseif {[regexp {^\s*((?:-?[0-9.]+\s+){3,4})([\^v])\s+(\S+)\s+\(\S+\)\s*$} $line -> numbers edge pin]} {
      set numbers [regexp -all -inline {\S+} $numbers]
      if {[llength $numbers] == 4} {
        lassign $numbers cap slew delay time
      } else {
        set cap ""
        lassign $numbers slew delay time
      }
      dict lappend path points [list $part $pin $edge $cap $slew $delay $time]
    }
  }
  if {![dict exists $path slack]} {
    return ""
  }

  # launch clock, data, capture clock
  set start [dict get $path start]
  set points [dict get $path points]
  set first 0
  foreach point $points {
    set pin [lindex $point 1]
    if {$pin eq $start} {
      break
    }
    if {[string first "$start/" $pin] == 0} {
      incr first
      break
    }
    incr first
  }
  set launch_edge [lindex $edges 0]
  set capture_edge [lindex $edges end]
  set launch 0.0
  if {$first > 0} {
    set launch [expr {[lindex $points $first-1 6] - $launch_edge}]
  }
  set data {}
  set capture 0.0
  set index 0
  foreach point $points {
    if {[lindex $point 0] eq "capture"} {
      set capture [expr {[lindex $point 6] - $capture_edge}]
    } elseif {$index >= $first} {
      lappend data $point
    }
    incr index
  }
  set cell 0.0
  set net 0.0
  foreach point $data {
    if {[lindex $point 3] ne ""} {
      set cell [expr {$cell + [lindex $point 5]}]
    } else {
      set net [expr {$net + [lindex $point 5]}]
    }
  }
  dict set path data $data
  dict set path launch $launch
  dict set path capture $capture
  dict set path cell $cell
  dict set path net $net
  return $path
}

proc find_object {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    return $pin
  }
  return [get_ports $name]
}

# the same path under other parasitics, through every data pin with its edge
proc path_options {path} {
  set data [dict get $path data]
  set options {}
  foreach point [lrange $data 0 end-1] {
    lassign $point part pin edge
    lappend options [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [find_object $pin]
  }
  lassign [lindex $data end] part pin edge
  lappend options [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] [find_object $pin]
  return $options
}

# net parasitics of every signal and clock net
proc net_parasitics {} {
  global scene
  set values [dict create]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getITermCount] + [$db_net getBTermCount] < 2} {
      continue
    }
    dict set values [$db_net getName] [list [$net wire_capacitance $scene max] \
      [rsz::sum_parasitic_network_resist $net] [$db_net getSigType]]
  }
  return $values
}

# routed length of each routing layer in um, and the via count of each cut layer
proc layer_lengths {lengths} {
  global routing_layers
  set row {}
  foreach {name number} $routing_layers {
    lappend row [ord::dbu_to_microns [lindex $lengths $number]]
  }
  foreach {name number} [lrange $routing_layers 2 end] {
    lappend row [lindex $lengths [expr {$number - 1}]]
  }
  return $row
}

# The tree stage balances the SRAM clocks against the registers' mean of early and late
# arrival, while the clock tree report takes the mean of late arrivals. Both are kept.
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_arrivals {} {
  global block
  set arrivals [list mean [mean_clock_arrival clk_core slow]]
  set total 0.0
  set count 0
  set macros {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $pin
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  lappend arrivals late_mean [expr {$total / $count}]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    lappend arrivals [get_full_name $pin] [late_arrival $pin]
  }
  return $arrivals
}

# per-layer fit
# Extracted wire capacitance and resistance of every net against its length on each routing
# layer, least squares through the origin. Resistance also takes a term for each via layer.
proc solve {rows values} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set normal($i,$j) 0.0
    }
  }
  foreach row $rows value $values {
    for {set i 0} {$i < $size} {incr i} {
      set x [lindex $row $i]
      if {$x == 0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $x * [lindex $row $j]}]
      }
      set normal($i,$size) [expr {$normal($i,$size) + $x * $value}]
    }
  }
  # columns with no length stay out of the fit
  set used {}
  for {set i 0} {$i < $size} {incr i} {
    if {$normal($i,$i) > 1e-9 * [llength $rows]} {
      lappend used $i
    }
  }
  set count [llength $used]
  for {set a 0} {$a < $count} {incr a} {
    for {set b 0} {$b < $count} {incr b} {
      set matrix($a,$b) $normal([lindex $used $a],[lindex $used $b])
    }
    set matrix($a,$count) $normal([lindex $used $a],$size)
  }
  for {set a 0} {$a < $count} {incr a} {
    set pivot $a
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      if {abs($matrix($b,$a)) > abs($matrix($pivot,$a))} {
        set pivot $b
      }
    }
    for {set c 0} {$c <= $count} {incr c} {
      set swap $matrix($a,$c)
      set matrix($a,$c) $matrix($pivot,$c)
      set matrix($pivot,$c) $swap
    }
    for {set b 0} {$b < $count} {incr b} {
      if {$b == $a} {
        continue
      }
      set factor [expr {$matrix($b,$a) / $matrix($a,$a)}]
      for {set c $a} {$c <= $count} {incr c} {
        set matrix($b,$c) [expr {$matrix($b,$c) - $factor * $matrix($a,$c)}]
      }
    }
  }
  set result [lrepeat $size ""]
  for {set a 0} {$a < $count} {incr a} {
    lset result [lindex $used $a] [expr {$matrix($a,$count) / $matrix($a,$a)}]
  }
  return $result
}

proc fit_layers {lengths type} {
  global extracted_nets routing_layers
  set layer_count [expr {[llength $routing_layers] / 2}]
  set cap_rows {}
  set caps {}
  set res_rows {}
  set resistances {}
  dict for {name values} $extracted_nets {
    lassign $values cap res sig_type
    if {$sig_type ne $type || ![dict exists $lengths $name]} {
      continue
    }
    set row [dict get $lengths $name]
    if {[tcl::mathop::+ {*}[lrange $row 0 $layer_count-1]] <= 0} {
      continue
    }
    lappend cap_rows [lrange $row 0 $layer_count-1]
    lappend caps [expr {$cap * 1e15}]
    lappend res_rows $row
    lappend resistances $res
  }
  return [list [llength $caps] [solve $cap_rows $caps] [solve $res_rows $resistances]]
}

proc print_fit {label lengths type} {
  global routing_layers
  lassign [fit_layers $lengths $type] count caps resistances
  puts ""
  puts "$label, $count $type nets: fitted ohm/um and fF/um against the platform's layer RC"
  puts [format "%-6s %10s %10s %8s %10s %10s %8s" layer "fit ohm" platform ratio "fit fF" platform ratio]
  set index 0
  foreach {layer number} $routing_layers {
    set resistance [lindex $resistances $index]
    set cap [lindex $caps $index]
    incr index
    if {$resistance eq "" && $cap eq ""} {
      continue
    }
    set platform_res [expr {[est::layer_resistance [[ord::get_db_tech] findLayer $layer] [sta::find_scene slow]] * 1e-6}]
    set platform_cap [expr {[est::layer_capacitance [[ord::get_db_tech] findLayer $layer] [sta::find_scene slow]] * 1e9}]
    puts [format "%-6s %10.2f %10.2f %8.2f %10.4f %10.4f %8.2f" $layer $resistance $platform_res \
      [expr {$platform_res > 0 ? $resistance / $platform_res : 0}] $cap $platform_cap \
      [expr {$platform_cap > 0 ? $cap / $platform_cap : 0}]]
  }
  set vias [lrange $resistances $index end]
  puts "via ohm by cut layer from V1: [join [lmap via $vias {expr {$via eq "" ? "-" : [format %.1f $via]}}] { }]"
}

set modes {}
set paths [dict create]
set clocks [dict create]
set worst [dict create]
set endpoints [dict create]
proc time_paths {mode} {
  global modes paths clocks worst path_count endpoints
  lappend modes $mode
  dict set worst $mode [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  dict set clocks $mode [clock_arrivals]

  # every endpoint within 300 ps of failing, for the spread of the estimate's error
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 300] {
    dict set slacks [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  dict set endpoints $mode $slacks
  if {$mode eq "extracted"} {
    # The path ends are freed by the next report, so only their pins are kept.
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
      -group_path_count $path_count -endpoint_path_count 1] {
      lappend pins [$path_end pin]
    }
    set index 0
    foreach pin [lrange $pins 0 [expr {$path_count - 1}]] {
      dict set paths $index $mode [report_path [list -to $pin]]
      incr index
    }
  } else {
    dict for {index by_mode} $paths {
      dict set paths $index $mode [report_path [path_options [dict get $by_mode extracted]]]
    }
  }
}

# extracted
read_spef -corner slow $::env(SPEF)
# Ports without a load (spare data bits) have no wire, so no extraction either.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend missing $name
    continue
  }
  if {[$pin is_top_level_port]} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [sta::sta_to_db_net [$pin net]]
  }
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "compare_parasitics: $::env(SPEF) has no parasitics for [llength $missing] drivers of $::env(ODB), such as [lindex $missing 0]"
}
time_paths extracted
set extracted_nets [net_parasitics]

proc global_lengths {} {
  global block
  set lengths [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set lengths [$net getName] [layer_lengths [grt::route_layer_lengths $net]]
    }
  }
  return $lengths
}

set routed_lengths [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    dict set routed_lengths [$net getName] [layer_lengths [drt::route_layer_lengths [$net getWire]]]
  }
  incr guides [llength [$net getGuides]]
}

# global routes of the route stage, kept as guides in its database
if {[dict size $routed_lengths] == 0 && $guides > 0} {
  estimate_parasitics -global_routing
  time_paths stage_routes
  set stage_nets [net_parasitics]
  set stage_lengths [global_lengths]

  # the same routes with each layer's capacitance fitted to the extraction
  set corrections {}
  foreach {layer number} $routing_layers cap [lindex [fit_layers $stage_lengths SIGNAL] 1] {
    if {$cap eq "" || $layer ni {M2 M3 M4 M5 M6 M7}} {
      continue
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set resistance [expr {[est::layer_resistance $tech_layer $scene] * 1e-9}]
    lappend corrections [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer $resistance [expr {$cap}]]
  }
  foreach line $corrections {
    eval $line
  }
  estimate_parasitics -global_routing
  time_paths fitted_caps
  source $platform_dir/setRC.tcl
}

# The router's wires and the guides it updated would take the place of fresh global routes,
# so both are dropped in this session.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# fresh global routes with the route stage's settings
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30
estimate_parasitics -global_routing
time_paths fresh_routes
set fresh_nets [net_parasitics]
set fresh_lengths [global_lengths]

# placement, with the clock wire model of the tree stage
set_wire_rc -clock -layer M5
estimate_parasitics -placement
time_paths placement
set placement_nets [net_parasitics]

# worst paths
puts ""
puts "worst $path_count setup paths at SS, extracted against estimates (ps)"
puts "slack: [join $modes { / }]; cell, net, launch and capture: [lindex $modes 0] / [lindex $modes 1]"
puts [format "%-3s %-44s %-28s %-15s %-15s %-15s %-15s" # endpoint slack "data cell" "data net" \
  "launch clock" "capture clock"]
set sums [dict create]
dict for {index by_mode} $paths {
  set reference [dict get $by_mode extracted]
  set estimate [dict get $by_mode [lindex $modes 1]]
  set slacks {}
  foreach mode $modes {
    set path [dict get $by_mode $mode]
    lappend slacks [expr {$path eq "" ? "-" : [format %.1f [dict get $path slack]]}]
  }
  set columns {}
  foreach key {cell net launch capture crpr setup slack} {
    set value [dict get $reference $key]
    set other [expr {$estimate eq "" ? $value : [dict get $estimate $key]}]
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value - $other}]
    if {$key in {cell net launch capture}} {
      lappend columns [format "%6.1f / %6.1f" $value $other]
    }
  }
  set name [dict get $reference end]
  if {[string length $name] > 44} {
    set name ...[string range $name end-40 end]
  }
  puts [format "%-3d %-44s %-28s %s" $index $name [join $slacks " / "] [join $columns "  "]]
}
puts "mean change from [lindex $modes 1] to extracted, ps (a later launch or a longer data path costs slack):"
dict for {key sum} $sums {
  puts [format "  %-8s %+7.1f" $key [expr {$sum / [dict size $paths]}]]
}

# spread of the estimate's error over the endpoints near failing on the extracted layout
puts ""
puts "endpoints within 100 ps of failing on the extracted layout: estimated slack less extracted (ps)"
puts [format "%-14s %9s %8s %8s %8s %8s %8s %8s %10s" estimate endpoints mean sigma median "90%" "99%" worst "over 300"]
set near [dict filter [dict get $endpoints extracted] script {pin slack} {expr {$slack < 100.0}}]
foreach mode [lrange $modes 1 end] {
  set errors {}
  set beyond 0
  dict for {pin slack} $near {
    if {[dict exists $endpoints $mode $pin]} {
      lappend errors [expr {[dict get $endpoints $mode $pin] - $slack}]
    } else {
      # counted at the 300 ps bound, which understates the error
      lappend errors [expr {300.0 - $slack}]
      incr beyond
    }
  }
  set errors [lsort -real $errors]
  set count [llength $errors]
  set mean [expr {[tcl::mathop::+ {*}$errors] / $count}]
  set sigma [expr {sqrt([tcl::mathop::+ {*}[lmap error $errors {expr {($error - $mean) ** 2}}]] / $count)}]
  puts [format "%-14s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %10d" $mode [dict size $near] $mean $sigma \
    [lindex $errors [expr {$count / 2}]] [lindex $errors [expr {int(0.9 * $count)}]] \
    [lindex $errors [expr {int(0.99 * $count)}]] [lindex $errors end] $beyond]
}

# endpoints that a setup margin would take into repair, by estimate
puts ""
puts "endpoints with setup slack below a margin, by parasitics"
set margins {0 36 50 66 80 100}
puts [format "%-14s %s" parasitics [join [lmap margin $margins {format %7s "<$margin"}] ""]]
foreach mode $modes {
  set counts {}
  foreach margin $margins {
    set below 0
    dict for {pin slack} [dict get $endpoints $mode] {
      if {$slack < $margin} {
        incr below
      }
    }
    lappend counts $below
  }
  puts [format "%-14s %s" $mode [join [lmap count $counts {format %7d $count}] ""]]
}

# stages of the data paths
# The load and input slew of each cell are compared, so that a cell delay change can be
# traced to its net.
puts ""
puts "data path stages, extracted against [lindex $modes 1]"
puts [format "%-44s %-18s %-18s %-18s %-18s" pin "delay ps" "slew ps" "load fF" "wire fF"]
set seen [dict create]
set stage_rows {}
dict for {index by_mode} $paths {
  set estimate [dict get $by_mode [lindex $modes 1]]
  if {$estimate eq ""} {
    continue
  }
  foreach point [dict get $by_mode extracted data] other [dict get $estimate data] {
    lassign $point part pin edge cap slew delay
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    lassign $other - - - other_cap other_slew other_delay
    set wire ""
    if {$cap ne ""} {
      set net [[sta::sta_to_db_net [[sta::find_pin $pin] net]] getName]
      set extracted_wire [expr {[lindex [dict get $extracted_nets $net] 0] * 1e15}]
      set estimate_wire [expr {[lindex [dict get [set [dict get {stage_routes stage_nets fresh_routes fresh_nets} [lindex $modes 1]]] $net] 0] * 1e15}]
      set wire [format "%6.2f / %6.2f" $extracted_wire $estimate_wire]
    }
    lappend stage_rows [list [expr {$delay - $other_delay}] $pin $delay $other_delay $slew $other_slew $cap $other_cap $wire]
  }
}
foreach row [lsort -real -decreasing -index 0 $stage_rows] {
  lassign $row change pin delay other_delay slew other_slew cap other_cap wire
  if {abs($change) < 3.0} {
    continue
  }
  if {[string length $pin] > 44} {
    set pin ...[string range $pin end-40 end]
  }
  set load [expr {$cap eq "" ? "" : [format "%6.2f / %6.2f" $cap $other_cap]}]
  puts [format "%-44s %7.1f / %7.1f %7.1f / %7.1f %-18s %-18s" $pin $delay $other_delay $slew $other_slew $load $wire]
}

# nets of the data paths by routed layer
puts ""
if {[dict size $routed_lengths]} {
  set path_lengths $routed_lengths
  puts "nets of the data paths by the layer that carries most of their detailed-routed length"
} else {
  set path_lengths $stage_lengths
  puts "nets of the data paths by the layer that carries most of their global-routed length"
}
set layer_sums [dict create]
foreach pin [dict keys $seen] {
  set object [sta::find_pin $pin]
  if {$object eq "NULL" || $object eq "" || ![$object is_driver]} {
    continue
  }
  set net [$object net]
  set db_net [sta::sta_to_db_net $net]
  set name [$db_net getName]
  if {![dict exists $path_lengths $name]} {
    continue
  }
  set lengths [lrange [dict get $path_lengths $name] 0 [expr {[llength $routing_layers] / 2 - 1}]]
  set longest [lsearch -real -exact $lengths [tcl::mathfunc::max {*}$lengths]]
  set layer [lindex $routing_layers [expr {2 * $longest}]]
  set estimate [dict get [set [dict get {stage_routes stage_nets fresh_routes fresh_nets} [lindex $modes 1]]] $name]
  set global [dict get [set [dict get {stage_routes stage_lengths fresh_routes fresh_lengths} [lindex $modes 1]]] $name]
  set values [list 1 [tcl::mathop::+ {*}$lengths] \
    [tcl::mathop::+ {*}[lrange $global 0 [expr {[llength $routing_layers] / 2 - 1}]]] \
    [expr {[lindex [dict get $extracted_nets $name] 0] * 1e15}] [expr {[lindex $estimate 0] * 1e15}]]
  if {![dict exists $layer_sums $layer]} {
    dict set layer_sums $layer {0 0 0 0 0}
  }
  dict set layer_sums $layer [lmap a [dict get $layer_sums $layer] b $values {expr {$a + $b}}]
}
puts [format "%-6s %5s %12s %12s %22s" layer nets "length um" "global um" "wire fF ext / est"]
foreach {layer number} $routing_layers {
  if {[dict exists $layer_sums $layer]} {
    lassign [dict get $layer_sums $layer] count length global extracted_cap estimate_cap
    puts [format "%-6s %5d %12.1f %12.1f %10.1f / %9.1f" $layer $count $length $global $extracted_cap $estimate_cap]
  }
}

# clock arrival at the SRAM clock pins against the registers' mean
puts ""
puts "clk_core arrival at SS (ps): register means, and late arrival at the SRAM clock pins against"
puts "the mean of early and late register arrival that the tree stage balances to"
puts [format "%-44s %s" "" [join [lmap mode $modes {format %13s $mode}] ""]]
foreach key [dict keys [dict get $clocks extracted]] {
  set labels {mean "register mean, early and late" late_mean "register mean, late"}
  set label [expr {[dict exists $labels $key] ? [dict get $labels $key] : $key}]
  set line [format "%-44s" $label]
  foreach mode $modes {
    set value [dict get $clocks $mode $key]
    if {$key ni {mean late_mean}} {
      set value [expr {$value - [dict get $clocks $mode mean]}]
    }
    append line [format "%13.1f" $value]
  }
  puts $line
}
puts [format "%-44s %s" "design setup WNS ps" [join [lmap mode $modes {format %12.1f [lindex [dict get $worst $mode] 0]}] " "]]
puts [format "%-44s %s" "design setup TNS ps" [join [lmap mode $modes {format %12.1f [lindex [dict get $worst $mode] 1]}] " "]]

if {[info exists stage_lengths]} {
  print_fit "route stage global routes" $stage_lengths SIGNAL
  print_fit "route stage global routes" $stage_lengths CLOCK
  puts ""
  puts "layer capacitance fitted on the route stage's global routes, as timed in fitted_caps:"
  foreach line $corrections {
    puts "  $line"
  }
}
print_fit "fresh global routes" $fresh_lengths SIGNAL
print_fit "fresh global routes" $fresh_lengths CLOCK
if {[dict size $routed_lengths]} {
  print_fit "detailed routes" $routed_lengths SIGNAL
  print_fit "detailed routes" $routed_lengths CLOCK
}

# wire capacitance of all nets by estimate
# The estimates keep no resistor network to sum, so resistance is compared in the fit alone.
puts ""
puts "wire capacitance of all nets, estimate against extracted"
puts [format "%-14s %-7s %14s %14s %8s" estimate type "extracted fF" "estimate fF" ratio]
foreach {mode variable} {stage_routes stage_nets fresh_routes fresh_nets placement placement_nets} {
  if {![info exists $variable]} {
    continue
  }
  foreach type {SIGNAL CLOCK} {
    set extracted_cap 0.0
    set estimate_cap 0.0
    dict for {name values} $extracted_nets {
      if {[lindex $values 2] ne $type || ![dict exists [set $variable] $name]} {
        continue
      }
      set extracted_cap [expr {$extracted_cap + [lindex $values 0]}]
      set estimate_cap [expr {$estimate_cap + [lindex [dict get [set $variable] $name] 0]}]
    }
    puts [format "%-14s %-7s %14.1f %14.1f %8.3f" $mode $type [expr {$extracted_cap * 1e15}] \
      [expr {$estimate_cap * 1e15}] [expr {$estimate_cap / $extracted_cap}]]
  }
}
