set level egs_top

# The profile memory has a typical view only, which serves both corners. The partition's views are
# those written from its own ECO database.
set memory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
set macro_libraries [dict create \
  slow [list $memory $::env(PARTITION_VIEWS)/egs_partition_slow.lib] \
  fast [list $memory $::env(PARTITION_VIEWS)/egs_partition_fast.lib]]

# The flow's routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# REPAIR MARGINS (ps)
# Setup is repaired 10 ps beyond the period, against the difference between the session's estimates
# for changed nets and the extraction after routing. Hold is repaired to 5 ps, because paths through
# the partitions' pins read a few ps worse in flat timing than on their views.
set setup_margin 10
set hold_margin 5

source eco/round.tcl
