set level egs_partition

# The trajectory memory has a typical view only, which serves both corners.
set memory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
set macro_libraries [dict create slow [list $memory] fast [list $memory]]

# The flow's routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# REPAIR MARGINS (ps)
# Setup is repaired 10 ps beyond the period, against the difference between the session's estimates
# for changed nets and the extraction after routing. Hold is repaired to 5 ps, because a block's
# hold paths read a few ps worse in flat timing than alone.
set setup_margin 10
set hold_margin 5

source eco/round.tcl
