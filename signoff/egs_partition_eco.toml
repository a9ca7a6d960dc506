include = ["signoff/egs_partition.limits.toml", "signoff/egs_partition.feeds.toml"]
design = "designs/egs_partition_eco.json"

# The 1.0 GHz revision: the base revision's routed database after the timing ECO of eco/egs_partition.tcl
# (make eco-partition). base is the frozen revision's flow results, eco the ECO's output folder.
[vars]
base = "build/egs_partition/results/asap7/egs_partition/base"
eco = "build/eco"
results = "$eco/egs_partition/results/asap7/egs_partition/eco"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[extra_bench]]
top = "egs_tb"
files = ["rtl/access_handshake.sv", "rtl/ahb_slave.sv", "rtl/cordic_iteration.sv", "rtl/echo_mixer.sv", "rtl/frequency_estimator.sv", "rtl/profile_ram.sv", "rtl/ramp_detector.sv", "rtl/ramp_tracker.sv", "rtl/register_file.sv", "rtl/reset_synchronizer.sv", "rtl/rx_capture.sv", "rtl/segment_sequencer.sv", "rtl/slope_fitter.sv", "rtl/sum_combiner.sv", "rtl/synchronizer.sv", "rtl/egs_top.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/ahb_master.sv", "tb/egs_tb.sv"]
plusargs = ["+test=scan_reset +scan_mode=1", "+test=two_segments", "+test=late_profile_write", "+test=short_bus_reset", "+test=late_table_write"]

# The partition alone at its pins: no table_ready without a request across its reset, a read in
# the first cycle after it, and the first chirp after it 12 cycles on, the earliest the top sends.
[[extra_bench]]
top = "partition_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/partition_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=table_reset", "+test=chirp_reset +spacing=12"]

# Gated clock edges of every clock gate counted against the loads that the pins call for, and one
# edge per reset cycle at every gate with its enable low and in mid-traffic (DR-04).
[[extra_bench]]
top = "partition_gate_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/partition_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gate_loads", "+test=gate_reset"]

# The functional constraints are the base ones with clk_core at 1000 ps (eco/func_1000ps.patch, applied by
# eco/eco.mk to a copy); scan shift is unchanged.
[[mode]]
name = "func"
sdc = ["$eco/constraints/flow/constraints/egs_partition.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/egs_partition.scan_shift.sdc"]

# port budgets, the top taking two thirds of the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 66.6]
output_pct = [0.0, 66.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in and stitched by location after synthesis"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's reset arrives registered from the top, so it has no reset synchronizer for scan_mode to bypass"

# The ECO may size, swap Vt, buffer and move cells by up to 5 um, and nothing else.
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
