# LONG WIRES
# The repair's slew estimate was too kind to nets of 130 um and more between the spine and the south
# pins: in run 10 three AHB nets came out of routing at 0.371 ns at SS against 0.32, after the repair at
# global routing had passed them. Before global routing, every wire longer than 100 um is split by a
# buffer.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
check_placement -verbose
