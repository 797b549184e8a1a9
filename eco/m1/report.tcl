source eco/report.tcl

# worst slack through the pins of each change, at this session's corner
set points [open $::env(CHANGE_POINTS)]
set report [open $::env(REPORT) a]
puts $report "worst slack through each change:"
while {[gets $points line] >= 0} {
  set names [lassign [split $line \t] label]
  set pins {}
  foreach name $names {
    lappend pins [get_pins $name]
  }
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    lappend slacks [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "unconstrained"}]
  }
  puts $report [format "  %-32s setup %8s ps  hold %8s ps  (%s)" $label {*}$slacks [join $names " "]]
}
close $points
close $report
