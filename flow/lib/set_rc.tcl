# Layer and wire parasitics for the stages from the clock tree on.
# The platform's estimate for clock wires is 51 mohm/um, which is no layer's; the tree is routed on
# M4 and M5 (MIN_CLK_ROUTING_LAYER is M4), so its wires are estimated as M5 (19 mohm/um).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
