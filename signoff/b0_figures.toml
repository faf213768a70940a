# B0 hold uncertainty of every clock. A B0 configuration includes this file
# ahead of its level's locked limits, since the first clock entry that
# matches binds.
[[timing.clock]]
name = ["mesh_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]
