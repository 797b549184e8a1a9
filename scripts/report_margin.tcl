# usage: ODB=<routed database> SPEF=<its extraction> openroad -exit scripts/report_margin.tcl
# (SDC defaults to constraints/ssa_func.sdc)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [info script]]/../flow/scripts
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
} else {
  set sdc [file dirname [info script]]/../constraints/ssa_func.sdc
}
foreach file [list $::env(ODB) $::env(SPEF) $sdc] {
  if {![file readable $file]} {
    error "report_margin: cannot read $file"
  }
}

# SS alone, as in sign-off
set corner SS
source $flow_dir/read_liberty.tcl
read_db $::env(ODB)

# The SPEF is read ahead of the SDC, so that the port budgets count from the registers'
# mean arrival on the extracted clock tree, as sign-off does.
read_spef $::env(SPEF)
set ::clock_tree_built 1

# every driver of a net with a load has parasitics (ports without a load have no wire)
set block [ord::get_db_block]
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
  error "report_margin: $::env(SPEF) has no parasitics for [llength $missing] drivers of $::env(ODB), such as [lindex $missing 0]"
}

# setup figures of one path group, or of every group with an empty name
proc setup_figures {group} {
  set options [list -path_delay max -endpoint_path_count 1]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths {*}$options -group_path_count 1000000 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
    incr failing
  }
  return [list $worst $total $failing]
}

set rows {}
foreach period {1077.6 1041.7} {
  set ::CLK_CORE_PERIOD $period
  read_sdc $sdc
  set clock_period [sta::time_sta_ui [[sta::find_clock clk_core] period]]
  if {abs($clock_period - $period) > 0.05} {
    error "report_margin: clk_core has a period of $clock_period ps, not $period"
  }
  lassign [setup_figures clk_core] worst total failing
  lassign [setup_figures ""] design_worst design_total design_failing
  lappend rows [list $period $worst $total $failing $design_worst $design_total $design_failing]
  puts "clk_core at $period ps:"
  report_checks -path_delay max -path_group clk_core -format full_clock_expanded
}

puts "setup at SS, func mode, propagated clocks, $::env(SPEF)"
puts [format "%-10s %10s %10s %8s   %10s %10s %8s" "period ps" "WNS ps" "TNS ps" failing \
  "all WNS" "all TNS" failing]
foreach row $rows {
  puts [format "%-10.1f %10.2f %10.2f %8d   %10.2f %10.2f %8d" {*}$row]
}
