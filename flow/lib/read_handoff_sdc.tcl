# LIBRARIES AND NETLIST
# What chip integration has: the kit's slow corner, the macros' views and the delivered netlist.
# Message 1212 is the kit's timing groups from output ports, as in liberty_suppressions.tcl.
suppress_msg 1212
foreach library [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2\[12\]*.lib*]] {
  read_liberty $library
}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)

# CONSTRAINTS
# A chip flow has no sign-off installation, so a file sourced from the SDC is refused here even
# where it exists on this machine. Errors are listed and reading goes on, so that every fault shows.
proc source {args} {
  error "the SDC sources [lindex $args end], which chip integration does not have"
}
set sta_continue_on_error 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} {
  puts "Error: $message"
}

# Every error or warning in the read fails the SDC, a pin or port that is not found among them.
set faults [regexp -all -line {^(Error|Warning)} $report]
if {$failed || $faults > 0} {
  puts "FAIL [file tail $::env(SDC)]: [expr {$faults + $failed}] errors and warnings in a plain OpenSTA session"
  exit 1
}
puts "PASS [file tail $::env(SDC)]: read in a plain OpenSTA session without errors or warnings,\
  [llength [all_clocks]] clocks"
