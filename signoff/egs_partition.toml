include = ["signoff/egs_partition.limits.toml", "signoff/egs_partition.feeds.toml"]
design = "designs/egs_partition.json"

[vars]
results = "build/egs_partition/results/asap7/egs_partition/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Runs beyond the bench's twelve count for mutants and coverage but not at a release. scan_reset holds
# rst_core_n low for one cycle with scan_mode high, two_segments plays ramps of two segments whose
# last fit lands after the next ramp's start, late_profile_write has that fit still pending at the
# start after, short_bus_reset holds hresetn low for one hclk edge, and late_table_write commits a next
# entry in each of the cycles before its chirp starts.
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

[[mode]]
name = "func"
sdc = ["flow/constraints/egs_partition.func.sdc"]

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
