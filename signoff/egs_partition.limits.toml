kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "die_area_um2"
max = 18660.0

[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 30.7

[[goal]]
figure = "logic_energy_per_cycle_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 13.1
