# Settings for the stages from the clock tree on, shared by both levels. Each level's backend.mk
# includes its config.mk and then this file, so that these settings open no earlier stage.

# PARASITIC ESTIMATES
export LAYER_PARASITICS_FILE = flow/lib/set_rc.tcl

# CLOCK TREE
# LVT buffers of drive 12 on M4 and above. The memories are joined to the register tree after it is
# built (cts_prepare.tcl, cts_finish.tcl), which also repairs timing with the port budgets counted
# from the built tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The stock search settled on clusters of 10 sinks within 50 um, and balancing added dummy loads: in
# release 1.0 the partition's tree held 548 buffers and about 400 dummy inverters for 4,500
# registers, and drew 4.19 mW of 36.88. Clusters of up to 30 sinks within 60 um, and no dummy
# loads, shorten the tree. CTS_ARGS replaces the stock arguments, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/lib/cts_prepare.tcl
export POST_CTS_TCL = flow/lib/cts_finish.tcl

# REPAIR MARGINS (ps)
# Setup is repaired 45 ps beyond the 1041.6 ps period, about as far as 1000 ps with the same
# uncertainty and derating, so that the 1.0 GHz ECO finds few endpoints. Functional hold paths are
# repaired to 20 ps, because a block's hold paths read a few ps worse in flat timing than alone.
# The shift paths, and every path at the repair after global routing, are repaired to 8 ps.
export SETUP_SLACK_MARGIN = 45
export FUNCTIONAL_HOLD_MARGIN = 20
export HOLD_SLACK_MARGIN = 8

# ANTENNAS
# The kit's technology LEF has no antenna rules, so repair finds nothing; it still runs, with
# check_antennas after it.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
