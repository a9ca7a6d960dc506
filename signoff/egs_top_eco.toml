include = "signoff/egs_top.limits.toml"
patience = 2
design = "designs/egs_top_eco.json"

# The 1.0 GHz revision: the base revision's routed top after the timing ECO of eco/egs_top.tcl (make
# eco-top), on the partition's views written from its own ECO database. base is the frozen revision's
# flow results, eco the ECO's output folder.
[vars]
base = "build/egs_top/results/asap7/egs_top/base"
eco = "build/eco"
results = "$eco/egs_top/results/asap7/egs_top/eco"
partition = "$eco/egs_partition/results/asap7/egs_partition/eco"
views = "$eco/egs_partition/views"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "egs_partition"
lef = "$views/egs_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/egs_partition_slow.lib", typical = "$views/egs_partition_typ.lib", fast = "$views/egs_partition_fast.lib" }
report = "$eco/signoff/egs_partition_eco/report.json"

[[extra_bench]]
top = "egs_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/ahb_master.sv", "tb/egs_tb.sv"]
plusargs = ["+test=scan_reset +scan_mode=1", "+test=two_segments", "+test=late_profile_write", "+test=short_bus_reset", "+test=late_table_write"]

# Gated clock edges of the top's own gates counted against the profile accesses, register file
# accesses and ramps that the pins call for, and one edge per reset cycle at every gate, idle and
# in mid-traffic (DR-04). The partitions' gates are held only to quiet windows and their reset.
[[extra_bench]]
top = "top_gate_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/top_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gate_loads", "+test=gate_reset"]

# The functional constraints are the base ones with clk_core at 1000 ps (eco/func_1000ps.patch, applied by
# eco/eco.mk to a copy); scan shift is unchanged.
[[mode]]
name = "func"
sdc = ["$eco/constraints/flow/constraints/egs_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/egs_top.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in and stitched by location after synthesis"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so it reads only htrans[1]"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_access_handshake.bus_reset_request_n"]
to = ["u_access_handshake.u_bus_reset_release.stage"]
modes = ["func"]
reason = "the clk_core side of the bus handshake resets with a registered copy of hresetn through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_handshake.request", "u_access_handshake.acknowledge"]
stages = 3
gated_by = ["u_access_handshake.release_count"]
reason = "request and acknowledge toggles of the bus handshake; the clk_core side's third stage is also cleared until its release count ends"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.word_address", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
reason = "address, direction and write data stay still from the request toggle until the acknowledge, and clk_core takes them when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_rdata", "u_register_file.access_error"]
reason = "read data and error stay still from before the acknowledge toggle, and hclk takes them when the synchronized acknowledge arrives"

# The ECO may size, swap Vt, buffer and move cells by up to 5 um, and nothing else. The partitions are
# macros here, so their own changes lie in the partition's configuration.
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
