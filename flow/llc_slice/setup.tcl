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

# placement
# The spine is about a sixth full, so a target density of 0.6 leaves room
# beside every bank edge for the hold buffers and upsizing of a later ECO,
# which has to work around a frozen clock tree.
set place_density 0.6
# The spine's centre used every horizontal track at global route, and the
# detailed router's first pass left 167,520 markers there, while the spine as
# a whole stayed a sixth full (run r17). Routability-driven placement inflates
# the cells of the bins that the router's estimate finds over capacity at the
# adjustment of 0.10, under which the centre overflowed in run r14, so the
# centre spreads where it is crowded and the rest of the spine keeps its
# timing-driven placement (a uniform density of 0.4 spread the whole spine
# and cost 500 ps, run r17).
set place_routability 1
set place_routability_adjustment 0.10

# global route
# The middle of the spine, where the top's logic and the feedthrough
# registers meet, overflowed by 7,628 after two rounds of the router at the
# platform's 0.25. At 0.10 the overflow was gone after 14 rounds (run r10),
# but with the tree's hold buffers it came back: 2,443 gcells over, all on
# the horizontal layers and by at most 7 tracks a gcell, about the tenth
# that the adjustment held back (run r14). The global route now has every
# track, and the detailed router settles the last conflicts.
set routing_adjustment 0.0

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
