source eco/common.tcl
source eco/unwired.tcl
report_state "extracted timing before round 3"

# slew, capacitance and fanout
# In incremental mode the resizer builds its trees from the guides in the database, which
# the detailed router left incomplete (RSZ-0074), so this repair comes first.
set before [record_design]
set_dont_use $eco_dont_use
repair_design
global_route -start_incremental

# scan output buffers
# Each scan output comes from the gate that holds it low in function, and a port needs a
# buffer of its own in front of it.
foreach port [get_ports {scan_out[*]}] {
  set bterm [$block findBTerm [get_name $port]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  regexp {\[([0-9]+)\]} [get_name $port] -> chain
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_out_buffer_$chain
}

# hold at both corners, scan paths included
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*_ASAP7_75t_*}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_state "after electrical and hold repair, changed nets without parasitics"

route_changes $before eco_3
route_unwired eco_3
write_db $::env(ECO_DB_OUT)
