source flow/lib/scan_stitch.tcl

# PORT BUFFERS
# The ports are buffered only once the chains are stitched. scan_stitch.tcl takes a port buffer's
# own output for one of the loads of scan_in, which at the top, where scan_in also feeds partition 0,
# would leave that buffer and the chain's last flop driving one net. The stitch edits the netlist
# under the resizer, so the parasitics are estimated again first.
estimate_parasitics -placement
buffer_ports
