# mesh clock
create_clock -name mesh_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks mesh_clk]
set_clock_uncertainty -hold 5 [get_clocks mesh_clk]

# scan_enable is tied low by the chip's test controller in functional mode
set_case_analysis 0 [get_ports scan_enable]

# scan outputs
# In this mode scan_out shows the last flip-flop of each chain, and the test
# controller reads scan_out only while it shifts, on scan_clk, where the
# scan_shift mode times it. Nothing captures the port against mesh_clk, so its
# setup check is removed here. The hold check stays. The scan shift bench
# fails on any sample of scan_out taken with scan_enable low.
set_false_path -setup -to [get_ports scan_out*]

# scan inputs
# Every scan_in port ends at the SI pin of a chain's first flip-flop, whose SE
# is held at 0 here, so scan_in changes no register in this mode and its setup
# check is removed. The hold check stays. Flat timing fails unless every load
# of scan_in is such a pin.
set_false_path -setup -from [get_ports scan_in*]
