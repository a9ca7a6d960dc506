set view $::env(VIEW)
set output $::env(OUTPUT)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LEF ABSTRACT
# Chip integration connects the block's supplies to its top grid straps alone, so an abstract
# without them on that layer is refused.
if {$view == "lef"} {
  read_db $::env(DATABASE)
  write_abstract_lef -bloat_occupied_layers $output

  set file [open $output]
  set text [read $file]
  close $file
  set layer $::env(SUPPLY_LAYER)
  foreach net_name {VDD VSS} {
    if {![regexp "\n\\s*PIN $net_name\n(.*?)\n\\s*END $net_name\n" $text -> pin]} {
      error "no $net_name pin in $output"
    }
    if {![string match "*LAYER $layer ;*" $pin]} {
      error "the $net_name pin in $output has no shape on $layer"
    }
  }
  puts "Abstract: VDD and VSS pins on $layer"
  exit
}

# ONE CORNER
# As for the partition, each Liberty view is written by an openroad run that loads only its own corner.
set tag [dict get {slow SS typ TT fast FF} $view]
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library [lsort [glob $libraries/asap7sc7p5t_*VT_${tag}_nldm_2*.lib*]] {
  read_liberty $library
}

# The macros' views of this corner: the memory's typical view, which serves every corner, and the
# partition's own model of the corner.
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
set block_name [[ord::get_db_block] getName]

# CONSTRAINTS
# The functional constraints of the revision, without driving cells, since the model's arcs are
# indexed by the slew at each pin, which the driver at chip level sets.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(SDC)

# scan_en is left free with no setup arc, as in the partition's views, so the model keeps its hold arcs.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# PARASITICS
if {![file exists $::env(SPEF)]} {
  error "no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
# As for the partition, the check arcs are taken again in this session and written as tables
# (flow/lib/view_arcs.tcl). The grid is the partition's, since the chip's transitions at these
# ports are not known.
file delete $output
write_timing_model -library_name ${block_name}_$view -cell_name $block_name $output.model
report_checks -path_delay max -group_path_count 1 -digits 1

# CHECK ARCS
source [file join [file dirname [info script]] view_arcs.tcl]
set start [clock seconds]
view_arcs_write $output.model $output [all_inputs -no_clocks] [get_ports {clk_core hclk}] {5 60 140 240} {5 80 160}
file delete $output.model
puts "View arcs: [expr {[clock seconds] - $start}] s"
