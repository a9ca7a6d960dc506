include flow/egs_partition/config.mk
include flow/lib/backend.mk

export BLOCK_SDC = flow/egs_partition/flow.sdc

# HOLD MARGIN OF THE PARTITION (ps)
# Flat timing reads hold inside the partition a few ps worse than the partition alone. In runs 21
# and 22 the partition's worst hold at FF, a shift path (memory_address[3] to read_data[63]'s SI),
# held by +1.6 ps alone, repaired to 8 ps before routing, and missed by 1.6 ps flat. The shift
# paths, and every path at the repair after global routing, are repaired to 14 ps here: routing
# took up to 6.4 ps from that path and flat timing 3.2 ps more.
export HOLD_SLACK_MARGIN = 14

# SLEW AND CAPACITANCE MARGINS (%)
# The repairs after the tree and after global routing hold slew and capacitance to 80% of their
# limits, as at the top. With the clock tree of ee9997c built on 4 threads, the scan enable of
# u_table_port.u_stage_gate came out of routing at 0.3385 ns against 0.32 at SS, where the repair
# had passed it on its estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# LONG LEAVES (um)
# In run 27 the leaf of the partition's ungated registers held 30 flops of all four targets over a box
# 90.8 um around, its farthest 44.5 um from the buffer, and gave 59.96 ps of clock slew at TT against
# the 60 ps limit (58.17 ps in run 26). No other leaf reached 51 ps, and only one other has a register
# beyond 40 um.
export LEAF_FAR_LIMIT = 40
