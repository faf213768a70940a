# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M4 and M5,
# and M5 has 19.
set clock_wire_layer M5

# Macro clock pins lead the flip-flops by about 100 ps, which meets the
# macros' 50 ps hold at every corner without buffers.
set macro_clock_lead 100

# Macro clock pins within this distance (um) share a leaf buffer, which puts
# each pair of data macros with its nearby check macro on one. A leaf drives
# two clock pins of 25 fF, which took a BUFx4f to 166 ps of transition at SS.
set macro_clock_cluster 15
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Leaf clusters of at most 25 um, against the builder's 50, brought the
# flip-flops' mean insertion at SS from 371 to 325 ps and the latest from 443
# to 384 ps.
set clock_cluster_diameter 25

