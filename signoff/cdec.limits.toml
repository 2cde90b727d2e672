kind = "block"
kit = "sky130hd"
cells = 68000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.49]

[[timing.clock]]
name = "clk_fa"
modes = ["func"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.49]

[[timing.clock]]
name = "clk_fb"
modes = ["func"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.49]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.49]

[[timing.port]]
name = "fa_*"
modes = ["func"]
input_ns = [1.8, 10.407]
both_edges = true
against = "pin"

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [1.8, 10.407]
both_edges = true
against = "pin"

[[timing.port]]
name = "os_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 12.2]
output_ns = [0.0, 12.2]

[[goal]]
figure = "bench_symbol_cycles"
max = 1600

[[goal]]
figure = "die_area_um2"
max = 4532100
