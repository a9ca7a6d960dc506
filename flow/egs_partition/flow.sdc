source flow/constraints/egs_partition.func.sdc

# The flow leaves scan_en free, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]

# The scan_in ports' paths reach the first flop of each chain through its SI pin, which the flow's
# hold repair sees only in its pass at the shift margin (8 ps, flow/lib/backend.mk). Their minimum
# input delay is lowered by the difference from the functional margin (20 ps), so that they are
# repaired to it: a port's path counts from the mean clock arrival, so its slack moves with the
# capturing flop's skew from corner to corner, and in run 14 a path from scan_in[3] repaired to 8 ps
# missed hold by 10.5 ps at SS. Sign-off and the views keep the functional SDC's minimum of 0.
set_input_delay {*}$outside -min -12 [get_ports scan_in*]
