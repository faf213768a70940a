# clock tree settings
# The platform estimates clock wire at 51 ohm/um. The trunk and the tree's
# long nets are routed on M6 and M7, at about 12 ohm/um: estimated on M5
# (19 ohm/um), the banks' clock pins arrived 80 to 119 ps early against the
# top's registers at SS once the routed slice was extracted (run r17), about
# the 25 ps that M5 adds to each of the trunk's four buffered segments of up to
# 180 um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M6

# Leaf clusters of at most 25 um, against the builder's 50, took the
# flip-flops' spread at SS from 141 to 120 ps (run r10).
set clock_cluster_diameter 25
