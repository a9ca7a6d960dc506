# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clocks are ideal until the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: scan flops take their scan input and clock gates are open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: raw resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: the tester holds the core reset inactive
set_case_analysis 1 [get_ports rst_core_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The profile memories have a typical view only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl


# CLK_CORE PORTS
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] rx_i* rx_q* rx_valid}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] tx_i* tx_q* tx_valid}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# HCLK PORTS
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {scan_in[4] hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$bus_outside -max 4000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set bus_outputs [get_ports {scan_out[4] hrdata* hreadyout hresp}]
set_output_delay {*}$bus_outside -max 4000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# CLOCK DOMAIN CROSSINGS
# No chain crosses between hclk and clk_core (tests/scan traces every chain and fails one that
# changes clock), and in shift every scan flop takes its scan input, while scan_mode takes the
# resets round their synchronizers. So no path between the clocks is captured during shift: the
# functional D paths between them and bus_reset_request_n's path to the clk_core side's reset
# synchronizer keep their setup check at the shift period, and get no hold or removal check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# No hold or removal check from clk_core into hclk, for the same reason
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
