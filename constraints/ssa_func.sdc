# clk_core period in ps, 1041.7 for the 960 MHz revision
if {[info exists ::CLK_CORE_PERIOD]} {
  set core_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
  set core_period $::env(CLK_CORE_PERIOD)
} else {
  set core_period 1077.6
}
set reg_period 10000.0

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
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

# functional mode
# scan shift, the clock gate test enables and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The flow sets SCAN_PORT_DELAYS to 1 so that its hold repair also covers the scan inputs.
set scan_port_delays [expr {[info exists ::env(SCAN_PORT_DELAYS)] && $::env(SCAN_PORT_DELAYS)}]
if {!$scan_port_delays} {
  # scan data moves only while shifting, and the shift mode times these inputs
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# figure input
set fig_inputs [get_ports {fig_valid fig_data[*]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $fig_inputs
set_input_delay {*}$core_edge -min 0 $fig_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports fig_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fig_ready]

# shot output
set shot_outputs [get_ports {shot_valid shot_data[*]}]
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports shot_ready]
set_input_delay {*}$core_edge -min 0 [get_ports shot_ready]
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] $shot_outputs
set_output_delay {*}$core_edge -min 0 $shot_outputs

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 4500 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max 4500 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# resets
# both resets are asserted asynchronously and reach only the reset synchronizers,
# which resolve the release, so the paths get a bound of one core period and no removal check
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] $core_period
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# crossings between clk_core and clk_reg
# the clocks are asynchronous. Each crossing enters a two-flop synchronizer or is data that the
# four-phase handshake holds stable, so its delay is bounded to one core period, which keeps the
# skew between held bits and their request under one synchronizer stage, and it has no hold check
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $core_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# scan inputs in the flow, with the last chain on clk_reg
if {$scan_port_delays} {
  for {set chain 0} {$chain < 16} {incr chain} {
    set scan_input [get_ports "scan_in\[$chain\]"]
    if {$chain < 15} {
      set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $scan_input
      set_input_delay {*}$core_edge -min 0 $scan_input
    } else {
      set_input_delay {*}$reg_edge -max 4500 $scan_input
      set_input_delay {*}$reg_edge -min 0 $scan_input
    }
  }
}
