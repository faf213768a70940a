set design llc_bank
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
set threads 8
set sdc_files {constraints/llc_bank.func.sdc constraints/llc_bank.ports.sdc}

# cells
# LVT is the base. RVT is read for the port drivers that the constraints name,
# and stays out of repair until Vt swapping is opened.
set vts {LVT RVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_R}

# floorplan
set macro_halo {1.08 0.54}

# routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set max_clock_layer M5

# placement
set place_density 0.55
