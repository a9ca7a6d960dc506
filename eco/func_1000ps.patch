--- a/flow/constraints/egs_partition.func.sdc
+++ b/flow/constraints/egs_partition.func.sdc
@@ -1,5 +1,5 @@
 # CLOCK
-create_clock -name clk_core -period 1041.6 [get_ports clk_core]
+create_clock -name clk_core -period 1000 [get_ports clk_core]
 set_clock_uncertainty -setup 30 [get_clocks clk_core]
 set_clock_uncertainty -hold 8 [get_clocks clk_core]
 
--- a/flow/constraints/egs_top.func.sdc
+++ b/flow/constraints/egs_top.func.sdc
@@ -1,5 +1,5 @@
 # CLOCKS
-create_clock -name clk_core -period 1041.6 [get_ports clk_core]
+create_clock -name clk_core -period 1000 [get_ports clk_core]
 create_clock -name hclk -period 4000 [get_ports hclk]
 set_clock_uncertainty -setup 30 [all_clocks]
 set_clock_uncertainty -hold 8 [all_clocks]
