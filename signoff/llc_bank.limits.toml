kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.7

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

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 4.0, fakeram_256x64 = 2.0 }

[[goal]]
figure = "macro_area_um2"
min = 14000
