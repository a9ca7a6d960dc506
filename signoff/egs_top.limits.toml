kind = "block"
kit = "asap7"
cells = 30000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["clk_core", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.42]
load_ff = 10.0

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rst_core_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rx_to_tx_cycles"
max = 20

[[goal]]
figure = "bench_ramp_to_increment_cycles"
max = 32

[[goal]]
figure = "die_area_um2"
max = 93700.0

[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 141.9

[[goal]]
figure = "logic_energy_per_cycle_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 12.6
