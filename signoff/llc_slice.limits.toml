kind = "block"
kit = "asap7"
cells = 122000

[limits]
ir_drop_pct = 2.3

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = ["mesh_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.033]

[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ft_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookup_rate_pct"
min = 90

[[goal]]
figure = "bench_dat_out_rate_pct"
min = 90

[[goal]]
figure = "bench_dat_in_rate_pct"
min = 90

[[goal]]
figure = "die_area_um2"
max = 314200
