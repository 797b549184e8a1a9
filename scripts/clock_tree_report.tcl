# usage: openroad -exit scripts/clock_tree_report.tcl with ODB, CORNER (slow, typical or fast),
# REPORT (output file), SDC, and SPEF (optional; without it parasitics are estimated from the
# global routes, or from placement where there are none)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner_name $::env(CORNER)

# one corner per session
set corner [dict get {slow SS typical TT fast FF} $corner_name]
source [file dirname [info script]]/../flow/scripts/views_libraries.tcl

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getGuides] ne "" && [llength [$net getGuides]] > 0} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# sinks
# Every flip-flop, latch and SRAM clock pin is a sink, and the SRAMs are also counted on
# their own. Clock gates are part of the tree.
report_worst_slack -max

proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc report_sinks {output clock_name group pins} {
  set count 0
  set total 0.0
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set name [get_full_name $pin]
    if {$count == 0} {
      set earliest [list $arrival $name]
      set latest [list $arrival $name]
    }
    if {$arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    incr count
    set total [expr {$total + $arrival}]
  }
  if {$count == 0} {
    puts $output "clock $clock_name $group sinks 0"
    return 0
  }
  puts $output [format "clock %s %s sinks %d mean_insertion_ps %.1f min_insertion_ps %.1f max_insertion_ps %.1f skew_ps %.1f" \
    $clock_name $group $count [expr {$total / $count}] [lindex $earliest 0] [lindex $latest 0] \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  puts $output "clock $clock_name $group earliest [lindex $earliest 1]"
  puts $output "clock $clock_name $group latest [lindex $latest 1]"
  return $count
}

set output [open $::env(REPORT) w]
puts $output "corner $corner_name"
puts $output "parasitics $parasitics"
set failures 0
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {[report_sinks $output $clock_name all [concat $registers $macros]] == 0} {
    incr failures
  }
  report_sinks $output $clock_name registers $registers
  if {[llength $macros] > 0} {
    report_sinks $output $clock_name macros $macros
  }
}

# slew on the clock network
set worst_slew 0.0
set worst_pin ""
set clock_pin_count 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} {
    continue
  }
  incr clock_pin_count
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $output [format "clock_pins %d worst_slew_ps %.1f at %s" $clock_pin_count $worst_slew $worst_pin]
close $output
exit $failures
