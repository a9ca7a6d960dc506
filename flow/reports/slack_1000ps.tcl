# Setup slack of one level at SS against 1000 ps, the ECO revision's period, with the base revision's
# functional constraints otherwise unchanged and signoff's extracted parasitics. It reports the figure
# and judges nothing, but fails when it cannot run.
set block_name $::env(BLOCK)
foreach name {DATABASE SPEF MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "slack_1000ps $block_name: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(SPEF)]} {
  puts "slack_1000ps $block_name: FAIL, no parasitics at $::env(SPEF)"
  exit 1
}
source flow/lib/read_slow_corner.tcl

set sdc flow/constraints/$block_name.func.sdc
set text [read [open $sdc]]
if {[regsub {create_clock -name clk_core -period 1041.6 } $text {create_clock -name clk_core -period 1000 } text] != 1} {
  puts "slack_1000ps $block_name: FAIL, no clk_core period of 1041.6 ps in $sdc"
  exit 1
}
file mkdir build/checks
set scaled build/checks/$block_name.func_1000ps.sdc
set file [open $scaled w]
puts $file $text
close $file
# The parasitics come before the constraints, as at sign-off: at_mean_arrival takes each port
# budget's reference from the clock arrivals when the SDC is read, and without the SPEF it read the
# top's rst_core_n bound 33 ps worse than sign-off in release 1.1's first build.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $scaled

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
set setup [worst_slack -max]
set tns [total_negative_slack -max]
set failing [sta::endpoint_violation_count max]
puts [format "slack_1000ps %s: setup %.1f ps, TNS %.1f ps, %d failing endpoints, reported only" $block_name $setup $tns $failing]
exit 0
