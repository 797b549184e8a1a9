set shift_period 10000.0

# clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so delays and checks take 10%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# shift mode
# scan enable selects the chains and opens every clock gate, and test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]
set input_max [expr {0.40 * $shift_period}]
set output_max [expr {0.50 * $shift_period}]

# the last scan chain holds the clk_reg registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# clk_core ports
set core_inputs [get_ports [concat {fig_valid fig_data[*] shot_ready} $core_scan_in]]
set core_outputs [get_ports [concat {fig_ready shot_valid shot_data[*]} $core_scan_out]]
set_input_delay {*}$core_edge -max $input_max $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $output_max $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# clk_reg ports
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$reg_edge -max $input_max $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max $output_max $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# resets
# both resets stay asynchronous while shifting and reach only the reset synchronizers and
# their test bypass, so the paths are bounded to one shift period and have no removal check
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] $shift_period
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# crossings between clk_core and clk_reg
# the tester drives the two clocks on separate channels and no chain crosses between them,
# so only functional crossings remain, unused while shifting. They are bounded to one shift
# period and have no hold check
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $shift_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
