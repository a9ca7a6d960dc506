# POST_CTS_TCL of the top: the clock balance (flow/egs_top/clock_balance.tcl), the branches of isolated
# clock sinks (flow/egs_top/isolated_sinks.tcl), the split of wide leaves (flow/egs_top/wide_leaves.tcl),
# then the tree stage's shared script
# (flow/lib/cts_finish.tcl), which reads the constraints again with the trimmed tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/egs_top/clock_balance.tcl
source flow/egs_top/isolated_sinks.tcl
source flow/egs_top/wide_leaves.tcl
source flow/lib/cts_finish.tcl
