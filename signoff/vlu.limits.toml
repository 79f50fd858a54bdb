kind = "block"
kit = "asap7"
cells = 36000

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_load_gbps"
min = 54.4

[[goal]]
figure = "bench_load_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 154789
