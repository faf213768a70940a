# B0 figures over the A0 constraints of either mode
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
