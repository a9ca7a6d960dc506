set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# CORNERS
# Both corners, so that each port budget's reference pin is the register nearest the mean clock
# arrival at the slow and the fast corner alike. The macros have a view for each corner.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set cell_libraries [lsort [glob -nocomplain $libraries/asap7sc7p5t_*VT_${tag}_nldm_2\[12\]*.lib*]]
  if {[llength $cell_libraries] != 15} {
    error "expected 15 cell libraries at $tag, found [llength $cell_libraries]"
  }
  foreach library [concat $cell_libraries $::env(MACRO_LIBS_[string toupper $corner])] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DATABASE)

# PARASITICS
# As at sign-off, the extracted parasitics are read before the constraints.
if {![file exists $::env(SPEF)]} {
  error "no parasitics at $::env(SPEF)"
}
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# CONSTRAINTS
# The flow's SDC with the tree built, so that at_mean_arrival gives a reference pin for each clock
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Every port delay then names its clock and reference pin, and the SDC sources nothing.
write_sdc -no_timestamp $::env(OUTPUT)
puts "Hand-off SDC: [file tail $::env(OUTPUT)] from [file tail $::env(SDC)] on [file tail $::env(DATABASE)]"
