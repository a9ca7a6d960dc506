source flow/constraints/egs_top.func.sdc

# The flow leaves scan_en free, so that repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]

# The partitions' Liberty views understate the hold need at their inputs. In the release 1.1 build,
# the path from u_segment_sequencer/chirp_enable[9] to u_partition2/chirp_enable[1] held by +17.0 ps
# at the top with the fast view (signoff) and missed by 3.9 ps in flat timing at FF: the view's hold
# arc (127.8 ps) implies 173.8 ps of clock path inside the partition, where flat timing counts
# 194.8 ps late-derated, a ratio near 0.95 / 1.05. So the flow repairs the checks at the partitions'
# clock pins with 25 ps of hold uncertainty beyond the constraints' 8 ps, about a tenth of the
# partition's 147 to 206 ps insertion at FF plus the 4 to 6 ps that a block's paths lose in flat
# timing. A pin's uncertainty replaces the clock's at that pin. Sign-off and the hand-off keep the
# 8 ps of flow/constraints/egs_top.func.sdc.
set_clock_uncertainty -hold 33 [get_pins u_partition*/clk_core]
