# clock tree settings
# The platform estimates clock wire at 51 ohm/um, while the trunks of this
# tree run on M5 and above at 19 ohm/um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5

# Leaf clusters of at most 25 um, against the builder's 50, took the
# flip-flops' spread at SS from 141 to 120 ps (run r10).
set clock_cluster_diameter 25
