source flow/lib/scan_stitch.tcl

# PORT BUFFERS
# The ports are buffered only once the chains are stitched, since the stitch moves scan_out[k] from the
# partitions' chains to the end of the top's segment. The stitch edits the netlist under the resizer,
# so the parasitics are estimated again first.
# scan_mode is held at 0 by the functional constraints, and buffer_ports skips an input under case
# analysis. In run 7 the port was left driving the partitions and the reset bypasses across the die
# with no buffer, and the later repair did not mend the net (a 0.59 ns slew at the slow corner). It
# is freed here for the port buffer and a design repair, and held again for the rest of the flow.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_mode]
