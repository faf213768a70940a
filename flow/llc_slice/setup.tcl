set design llc_slice
set blocks {llc_bank}
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
set threads 4
set sdc_files {constraints/llc_slice.func.sdc constraints/llc_slice.ports.sdc}

# cells
# LVT is the base. RVT is read for the port drivers that the constraints name,
# and stays out of repair until Vt swapping is opened.
set vts {LVT RVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_ASAP7_75t_R}

# floorplan
# The outline is solved for the flat utilization: the cell area of both levels
# and the 88 macros over the core. flat_cell_area is the placed cell area of
# the top plus eight banks, as measured by scripts/check_floorplan.tcl on the
# final databases of runs r17 and r15 (15,271 um2 and 8 x 4,307 um2).
set flat_utilization 0.53
set flat_cell_area 49727.0
set bank_macros {fakeram7_64x256 1 fakeram_256x128 8 fakeram_256x64 2}
set bank_channel 12.0
set macro_halo {1.0 1.08}
set strip_height 4.05
set spine_min 92.0
set die_margin 2.16
# The mesh pins take every eighth M7 track, which spans both inner banks of
# the north row, so that the port registers under them and their vias down
# from M7 spread over 354 um of the spine (177 um at every fourth track,
# where the band under the pins was the densest part of run r20's route).
# The feedthrough pins likewise span 115 um of the spine's height.
set mesh_pin_step 8
set feedthrough_pin_steps {M4 8 M6 6}

# placement
# The line and writeback buffers are seeded in bit order over this span of
# the spine, about the middle of the banks' write-data pins.
set line_spread 500.0
# The spine is about a sixth full, so a target density of 0.6 leaves room
# beside every bank edge for the hold buffers and upsizing of a later ECO,
# which has to work around a frozen clock tree.
set place_density 0.6
# Placement is timing-driven only. With the feedthrough in the middle
# channels, the routability loop spread the top's logic, cost 150 ps of
# placed setup and made the global placer diverge, and its global route
# still overflowed by 196, where the placement without it routed globally
# without overflow (runs r48 and r48b).
set place_routability 0

# global route
# M2 to M4 are held back for pin access, since under a global route that
# could use every track the detailed router's first pass left 133,722
# markers in the spine's centre (run r20), nearly all on those layers.
set routing_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}

# routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_clock_layer M7

# constraints
# por_n and rst_n are bounded by set_max_delay into their synchronizers and
# carry no input delay. The banks drive their scan outputs low until the chains
# are stitched, so the slice's scan_out[31:0] have no path yet.
set unconstrained_allowed {por_n rst_n u_reset.u_por_sync.meta* u_reset.u_rst_sync.meta* scan_out*}
