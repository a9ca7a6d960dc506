include flow/egs_top/config.mk
include flow/lib/backend.mk

export BLOCK_SDC = flow/egs_top/flow.sdc

# In run 8, two AHB nets of about 145 um that run along the spine came out of routing at 0.35 ns of
# slew at SS against 0.32, though the repair after global routing had passed them on its estimate.
# The repairs after the tree and global routing hold slew and capacitance to 80% of their limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = flow/egs_top/long_wires.tcl

# The register tree's delay buffers are trimmed so that the top's registers are clocked no later than
# the partitions' (flow/egs_top/clock_balance.tcl, run by flow/egs_top/cts_finish.tcl).
export POST_CTS_TCL = flow/egs_top/cts_finish.tcl
