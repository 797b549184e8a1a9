set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

# The threshold swaps that flow/scripts/eco_swap.tcl chose, made on the ECO database by a master
# swap of each cell, which keeps its connections, placement and every wire. The extraction of
# the ECO layout then stands for the result, and setup and hold are checked on it.
read_db $build_dir/6_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc open_nets {} {
  global block
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  return $open
}
set open_before [open_nets]

set input [open $build_dir/6_swap.txt]
set swaps [split [string trim [read $input]] "\n"]
close $input
set count 0
foreach swap $swaps {
  if {$swap eq ""} {
    continue
  }
  lassign $swap name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco_swap_apply: $name is not a $old in 6_eco.odb"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "eco_swap_apply: no master $new"
  }
  $inst swapMaster $master
  incr count
}
if {[open_nets] != $open_before} {
  error "eco_swap_apply: [expr {[open_nets] - $open_before}] more signal nets without wires"
}
puts "eco_swap_apply: $count threshold swaps made, no wire changed"

source $script_dir/read_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $build_dir/6_eco.spef
read_spef -corner fast $build_dir/6_eco.spef

# Hold is checked with the test pins held (func) and released (as in shift and in hold
# repair), over both corners, and setup with them held.
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_released [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set hold_held [sta::worst_slack_cmd min]
set setup [sta::worst_slack_cmd max]
puts [format "extracted after the swaps: setup %.2f ps, hold %.2f ps (test pins held), %.2f ps (released)" \
  [expr {$setup * 1e12}] [expr {$hold_held * 1e12}] [expr {$hold_released * 1e12}]]
report_checks -path_delay max -scenes slow -format end -group_path_count 3
if {$setup < 0 || $hold_held < 0 || $hold_released < 0} {
  error "eco_swap_apply: setup or hold fails after the swaps"
}
write_db $build_dir/6_swap.odb
