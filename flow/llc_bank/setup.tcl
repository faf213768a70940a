set design llc_bank
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
set threads 4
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
# Clock nets may take M2 and M3 as well. On M4 and M5 alone the global
# router took the macro tree round the full row channel, and the macros'
# lead over the flip-flops fell from 96 to 22 ps at SS.
set min_clock_layer M2
set max_clock_layer M5

# The macros block M1 to M4 and the bank stops at M5, so the pin channels
# meet only through the row channel. With the platform's 0.25 the global
# router had not cleared them after 20 rounds; 0.10 left 32 gcells of
# overflow at the channels' mouths for the detailed router.
set routing_adjustment 0.10

# Setup is repaired to 25 ps at the clock stage and the global route, since
# the worst path of run r19 (the tag's rd_out to the check macro's ce_in)
# lost 18 ps from the global route to the extracted detailed route. The
# route stage repairs transitions a second time after its incremental route.
set setup_margin 25
set route_slew_rounds 1

# Nets between pin channels get buffers at waypoints in the row channel
# (flow/stages/detours.tcl), from placement on, so that repair sees the
# length that the router will give them.
set macro_detours 1

# Waypoints stand 4 um into a pin channel from the macro's edge, beyond its
# halo and the half-density band, since at 1 um the detour buffers of run r19
# packed against the pin edges at the channels' mouths.
set detour_offset {4.0 1.0}

# placement
set place_density 0.55
