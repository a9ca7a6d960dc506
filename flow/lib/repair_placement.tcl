# Setup repair after detailed placement, so that the placed netlist is judged with its fan-out
# buffered and its critical cells sized, as the tree stage would leave them. The flow's SDC leaves
# scan_en free for hold repair, so it is held at 0 here: shift paths at the functional period are
# no setup target.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_wns -digits 1
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
unset_case_analysis [get_ports scan_en]

# LEGALIZE AND CONNECT
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
