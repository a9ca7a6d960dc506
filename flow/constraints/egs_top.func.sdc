# CLOCKS
create_clock -name clk_core -period 1041.6 [get_ports clk_core]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clocks are ideal until the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# Functional mode: reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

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

# receive
set_input_delay {*}$core_outside -max 450 [get_ports {rx_i* rx_q* rx_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_i* rx_q* rx_valid}]

# transmit
set_output_delay {*}$core_outside -max 420 [get_ports {tx_i* tx_q* tx_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_i* tx_q* tx_valid}]

# reset, test controls and chains 0 to 3
set core_test_inputs [get_ports {rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 500 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max 500 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

# HCLK PORTS
set bus_outside [at_mean_arrival hclk]

# AHB-Lite
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$bus_outside -max 2000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$bus_outside -max 2000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# chain 4
set_input_delay {*}$bus_outside -max 500 [get_ports {scan_in[4]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$bus_outside -max 500 [get_ports {scan_out[4]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[4]}]

# ASYNCHRONOUS RESET
# rst_core_n is asserted at any time and reaches only reset synchronizers, so it gets a bound instead of an edge.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]

# No hold check on rst_core_n, because its synchronizers take it at any time
set_false_path -hold -from [get_ports rst_core_n]

# CLOCK DOMAIN CROSSINGS
# hclk and clk_core are asynchronous. The handshake holds address, write data and read data still
# while its toggles pass the synchronizers, so a crossing needs only a bound on its skew.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk_core]

# Acknowledge toggle, read data and error back to hclk, bounded for the same reason
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks hclk]

# No hold check from hclk into clk_core, whose synchronizers take the toggle at any time
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# No hold check from clk_core into hclk, for the same reason
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
