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
