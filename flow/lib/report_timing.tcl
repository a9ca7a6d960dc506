set block_name $::env(BLOCK)

source flow/lib/read_slow_corner.tcl
read_sdc flow/constraints/$block_name.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# FUNCTIONAL MODE AT 1041.6 PS
puts "clk_core period [get_property [get_clocks clk_core] period] ps"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FUNCTIONAL MODE AT 1000 PS
# The same constraints with only the clk_core period changed, for the ECO revision's target.
set text [read [open flow/constraints/$block_name.func.sdc]]
if {[regsub {create_clock -name clk_core -period 1041.6 } $text {create_clock -name clk_core -period 1000 } text] != 1} {
  error "no clk_core period of 1041.6 ps in flow/constraints/$block_name.func.sdc"
}
set scaled build/$block_name/func_1000ps.sdc
set file [open $scaled w]
puts $file $text
close $file
read_sdc $scaled
puts "clk_core period [get_property [get_clocks clk_core] period] ps"
report_checks -path_delay max -group_path_count 5 -digits 1
report_wns -digits 1
report_tns -digits 1

# CELLS BY THRESHOLD VOLTAGE
set counts {L 0 R 0 SL 0}
set total 0
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr total
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
puts [format "cells %d, standard cell area %.0f um2" $total $area]
dict for {vt count} $counts {
  puts [format "Vt %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
