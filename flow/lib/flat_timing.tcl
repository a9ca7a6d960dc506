# Flat timing of the top with its four partitions, one mode and one corner a session, in OpenSTA.
# Both levels' routed netlists are linked, the top's SPEF is read at the top and the partition's once
# for each copy by -path. Prints the worst paths and ends with one line: flat_timing MODE CORNER:
# PASS or FAIL.
proc fail {text} {
  puts "flat_timing $::env(MODE) $::env(CORNER): FAIL, $text"
  exit 1
}

foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF RESOLVED_SDC MODE CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF RESOLVED_SDC} {
  if {![file readable $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# The top's port budgets count from the mean clock arrival at its registers, as the top's own
# sessions find it, where each partition is a timing view: signoff's, and the hand-off SDC's. In a
# flat session at_mean_arrival would also average over the partitions' flops, four fifths of all,
# and move every budget by their later insertion (in release 1.1's first build the flat mean at SS
# came 65 ps after the top registers', and the rst_core_n bound read -17.2 ps here against +25.4 ps
# at sign-off). So the flat run reads the mode's constraints as flow/lib/write_handoff_sdc.tcl writes
# them from the top's routed database (RESOLVED_SDC): the same constraints, every reference pin named.
set sdc $::env(RESOLVED_SDC)
if {![regexp {Created by write_sdc} [read [open $sdc]]]} {
  fail "$sdc was not written by write_sdc"
}
if {[regexp -line {^\s*source\s} [read [open $sdc]]]} {
  fail "$sdc sources a file"
}

# A clk_core period other than the constraints' own (PERIOD_PS) reads a copy of them with only that
# period changed, and the run then reports its slack without judging it.
set judged 1
if {[info exists ::env(PERIOD_PS)] && $::env(PERIOD_PS) != ""} {
  set text [read [open $sdc]]
  if {[regsub {create_clock -name clk_core -period [0-9.]+ } $text "create_clock -name clk_core -period $::env(PERIOD_PS) " text] != 1} {
    fail "no clk_core period in $sdc"
  }
  set sdc build/checks/egs_top.$::env(MODE)_$::env(PERIOD_PS)ps.sdc
  file mkdir build/checks
  set file [open $sdc w]
  puts $file $text
  close $file
  set judged 0
}

# LIBRARIES
# The corner's cells in every threshold voltage, of the releases that the flow reads (the kit's
# later SIMPLE_RVT_FF file of 2025 is left out); the memories have a typical view only.
set tag [dict get {slow SS fast FF} $::env(CORNER)]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libraries [lsort [glob -nocomplain $libraries/asap7sc7p5t_*VT_${tag}_nldm_2\[12\]*.lib*]]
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
set copies {}
foreach cell [get_cells -hierarchical -filter "ref_name == egs_partition"] {
  lappend copies [get_full_name $cell]
}
if {[llength $copies] != 4} {
  fail "expected 4 partition copies, found [llength $copies]"
}
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# Every driver with a load must be annotated from a SPEF. The tree's dummy loads and unread inputs
# drive no load, so no SPEF holds them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
set loaded {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads {}
  if {$net != ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
puts "$unannotated drivers without parasitics, $unloaded of them with no load"
if {$unloaded != $unannotated} {
  fail "[expr {$unannotated - $unloaded}] drivers with loads have no parasitics, first [lrange $loaded 0 4]"
}

# REPORTS
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
report_tns -digits 1
report_check_types -violators
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {!$judged} {
  puts [format "flat_timing %s %s at %s ps: setup %.1f ps, hold %.1f ps, reported only" $::env(MODE) $::env(CORNER) \
    $::env(PERIOD_PS) $setup $hold]
  exit 0
}
if {$setup < 0 || $hold < 0} {
  puts "flat_timing $::env(MODE) $::env(CORNER): FAIL, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  exit 1
}
puts "flat_timing $::env(MODE) $::env(CORNER): PASS"
exit 0
