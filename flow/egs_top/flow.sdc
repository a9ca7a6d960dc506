source flow/constraints/egs_top.func.sdc

# The flow leaves scan_en free, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]

# The partitions' views take their input hold arcs with the derates and by transition
# (flow/lib/view_arcs.tcl). Against flat timing of run 27, the first top built on them, they read hold
# at FF from 1.2 ps pessimistic to 2.0 ps optimistic at the inputs that the top drives and up to 4.6 ps
# optimistic at scan_in (make view-error). The checks at the partitions' clock pins are repaired with
# 6 ps of hold uncertainty beyond the constraints' 8 ps to cover that. A pin's uncertainty replaces the
# clock's at that pin. Sign-off and the hand-off keep the 8 ps of flow/constraints/egs_top.func.sdc.
set_clock_uncertainty -hold 14 [get_pins u_partition*/clk_core]
