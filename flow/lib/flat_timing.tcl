# Flat timing of the top with its four partitions, one mode and one corner a session, in OpenSTA.
# Both levels' routed netlists are linked, the top's SPEF is read at the top and the partition's once
# for each copy by -path. Prints the worst paths and ends with one line: flat_timing MODE CORNER:
# PASS or FAIL.
proc fail {text} {
  puts "flat_timing $::env(MODE) $::env(CORNER): FAIL, $text"
  exit 1
}

foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF MODE CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
  if {![file readable $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set sdc flow/constraints/egs_top.$::env(MODE).sdc
if {![file readable $sdc]} {
  fail "no constraints $sdc"
}

# LIBRARIES
# The corner's cells in every threshold voltage; the memories have a typical view only.
set tag [dict get {slow SS fast FF} $::env(CORNER)]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libraries [lsort [glob -nocomplain $libraries/asap7sc7p5t_*VT_${tag}_nldm_2*.lib*]]
if {[llength $cell_libraries] != 15} {
  fail "expected 15 cell libraries at $tag, found [llength $cell_libraries]"
}
foreach library [concat $cell_libraries $libraries/fakeram_256x64.lib $libraries/fakeram7_256x32.lib] {
  read_liberty $library
}

# NETLISTS AND PARASITICS
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design egs_top
read_spef $::env(TOP_SPEF)
set copies [lsort [get_full_name [get_cells -hierarchical -filter "ref_name == egs_partition"]]]
if {[llength $copies] != 4} {
  fail "expected 4 partition copies, found [llength $copies]"
}
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# Every driver must be annotated from a SPEF.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
if {$unannotated > 0} {
  fail "$unannotated drivers without parasitics"
}

# REPORTS
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
report_tns -digits 1
report_check_types -violators
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing $::env(MODE) $::env(CORNER): FAIL, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  exit 1
}
puts "flat_timing $::env(MODE) $::env(CORNER): PASS"
exit 0
