set script_dir [file dirname [info script]]
source $script_dir/settings.tcl

read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set corner TT
source $script_dir/read_liberty.tcl
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cell power from the netlist at the SDC clocks, macro power as budgeted
set_power_activity -input -activity 0.2
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3}
    fakeram7_256x32 {set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3}
  }
}
set report [open $build_dir/reports/4_place_ir.txt w]
tee -variable power_report -quiet {report_power}
puts $report $power_report

# supplies fed over their M9 pins, as at sign-off
set worst 0.0
foreach net {VDD VSS} {
  tee -variable ir_report [list analyze_power_grid -net $net -source_type FULL \
    -voltage_file $build_dir/reports/4_place_ir_$net.csv]
  puts $report $ir_report
  regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $ir_report -> percent
  set worst [expr {max($worst, $percent)}]
}
close $report
if {$worst > 2.0} {
  error "static IR drop $worst% is over the 2% limit"
}
