Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with the SDC's derates and uncertainty; clocks are ideal
before the clock tree. Overflow is the global router's, where it was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - both
     - 3047f55
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bank 2,808, top 8,214
   * - r02
     - bank
     - cb2936f
     - placement
     - +94.2
     - 0
     - +2.0
     - 313 (trial route)
     - not run
     - 3,912
   * - r02b
     - bank
     - cbb0bc8
     - placement
     - +61.9
     - 0
     - +8.9
     - not run
     - not run
     - 3,865
   * - r03
     - slice
     - between 3047f55 and 471ecc1
     - placement
     - -218.2
     - -405,401
     - +16.3
     - not run
     - not run
     - 219,613 with macros

   * - r03b
     - slice
     - cbb0bc8
     - placement
     - -215.0
     - -322,673
     - +16.5
     - not run
     - not run
     - 219,746 with macros

   * - r04
     - slice
     - fbdae44, scripts of the working tree
     - placement
     - -497.9
     - -569,991
     - +13.7
     - not run
     - not run
     - 219,438 with macros
   * - r04b
     - slice
     - 4edfb45, scripts of 567cb99
     - placement
     - -16.4
     - -265
     - +14.2
     - not run
     - not run
     - 218,727 with macros
   * - r04c
     - slice
     - 4edfb45, scripts of 27828de
     - placement
     - -33.5
     - -1,596
     - +14.2
     - not run
     - not run
     - 218,825 with macros

   * - r05
     - bank
     - ce2520d
     - global route (detailed route not finished)
     - +12.2 (SS and FF, global route)
     - 0
     - -206.0 (SS and FF, global route)
     - 34 gcells
     - 6 in pass 25, not finished
     - not measured

   * - r07
     - slice
     - 831732a
     - placement
     - -85.0
     - -39,100
     - +14.9
     - not run
     - not run
     - 219,006 with macros

   * - r08
     - slice
     - 1fe340f (RTL of 9e85090)
     - placement
     - -92.6
     - -52,326
     - +35.8
     - not run
     - not run
     - 218,427 with macros
   * - r08
     - bank
     - 1fe340f
     - placement
     - +22.1
     - 0
     - +11.2
     - not run
     - not run
     - 18,193 with macros
   * - r08b
     - slice
     - 1f5c0ea
     - placement
     - -127.3
     - -24,258
     - +36.2
     - not run
     - not run
     - 218,384 with macros
   * - r08c
     - slice
     - 827620b
     - placement, running at the time of writing
     - not known
     - not known
     - not known
     - not run
     - not run
     - not known

   * - r09
     - bank
     - 3f53d86
     - detailed route (not finished)
     - -10.2 (SS and FF, global route)
     - -39.8
     - -81.9 (SS and FF, global route)
     - 1 gcell
     - 225 after 15 of 16 passes, not finished
     - 18,438 with macros, clock stage
   * - r09b
     - bank
     - 7a1e256 (bank scripts of 3f53d86)
     - GDS and whole sign-off
     - -35.7 (SS, sign-off)
     - -394
     - -54.8 (FF, sign-off)
     - 1 gcell
     - 190 (router), 12 (deck, 54 of 270 windows), 24 shorts
     - 18,516 with macros

   * - r10
     - slice
     - cd8134e, scripts of this run
     - placement, clock tree and global route
     - -405.0 (placement), -535.6 (clock tree, before repair)
     - -233,000 (placement)
     - +25.7 (placement), -105.3 (clock tree, before repair), +7.5 (hold repair alone)
     - none at 0.10 (7,628 at 0.25 on the placement of r07)
     - not run
     - 218,935 with macros

   * - r11
     - slice
     - 5934ce1
     - placement
     - -76.2
     - -785
     - +21.9
     - not run
     - not run
     - 218,518 with macros
   * - r11b
     - slice
     - 5111f8e
     - placement
     - -87.8
     - -4,167
     - +27.5
     - not run
     - not run
     - 218,502 with macros
   * - r12
     - slice
     - cf622ea
     - placement
     - -0.5
     - -0.5
     - +33.5
     - not run
     - not run
     - 218,386 with macros
   * - r12b
     - slice
     - 9a0c8f0
     - placement
     - +4.7
     - 0
     - +16.2
     - not run
     - not run
     - 218,813 with macros

   * - r13c
     - bank
     - 083368e
     - global route
     - -5.8 (SS, global route)
     - -14.6
     - -133.4 (FF, global route)
     - 43 gcells
     - not run
     - 18,429 with macros, clock stage

   * - r13d
     - bank
     - 80827db
     - detailed route, three passes
     - -5.0 (SS, global route)
     - -24.8
     - -140.0 (FF, global route)
     - none
     - 1,919 after 3 passes
     - 18,426 with macros, clock stage

   * - r13e
     - bank
     - 7ea4fb6
     - detailed route, three passes
     - +12.7 (SS, global route)
     - 0
     - +7.8 (FF, global route)
     - none
     - 1,715 after 3 passes
     - 18,418 with macros, clock stage

   * - r14
     - slice
     - 10960db, RTL of 5111f8e
     - global route, stopped in repair
     - -152.8 (clock stage), -1,055.1 (global route)
     - -17,290 (clock stage)
     - +9.7 (clock stage), -201.6 (global route)
     - 2,443 gcells
     - not run
     - 218,947 with macros, clock stage

   * - r15
     - bank
     - f07f4e1, sign-off on b43792d
     - GDS and whole sign-off
     - -1.1 (SS, sign-off)
     - -1.1
     - -0.9 (FF, sign-off)
     - none
     - 14 (router), 0 (deck, 54 of 270 windows), 2 shorts
     - 18,504 with macros

   * - r16
     - slice
     - ec1cb0b, RTL of 9a0c8f0
     - clock tree
     - -58.1 (clock stage)
     - -4,874 (clock stage)
     - +8.8 (clock stage)
     - not run
     - not run
     - 219,433 with macros, clock stage
   * - r17
     - slice
     - b733b92, RTL of 9a0c8f0 (placement of r12b)
     - detailed route, first pass only
     - -203.4 (global route)
     - -37,672 (global route)
     - -61.7 (FF, global route)
     - none
     - 167,520 (router, first pass)
     - 219,594 with macros

   * - r18
     - bank
     - 47fc572
     - GDS and whole sign-off, after the ECO stage
     - +6.4 (SS, sign-off)
     - 0
     - -16.7 (SS, sign-off), -1.8 (FF)
     - none
     - 39 (router), 3 (deck), 8 shorts
     - 18,546 with macros

   * - r19
     - bank
     - 04bb77b, RTL of 5c65642
     - GDS, views and whole sign-off
     - -7.4 (SS, sign-off)
     - -13.8
     - -1.7 (FF, sign-off)
     - none
     - 10 (router), 0 (deck, 54 of 270 windows), 1 short
     - 18,530 with macros
   * - r20
     - slice
     - f7f7749, RTL of 5c65642
     - GDS and whole sign-off, detailed route first pass only
     - -242.1 (SS, sign-off)
     - -66,170
     - -57.4 (FF, sign-off)
     - none (adjustment 0.0)
     - 133,722 (router, first pass), 4,239 shorts
     - 15,547 top cells and taps
   * - r21
     - slice
     - 061e6b9, RTL of 5c65642 (netlist of r20)
     - detailed route first pass only
     - -617.9 (global route)
     - -310,318 (global route)
     - -311.4 (SS, global route)
     - 1,428 (M2 0.5, M3 0.3, M4 0.2, M5 to M7 0.1)
     - 30,604 (router, 80% of the first pass; r20: 100,841 there)
     - 219,639 with macros, clock stage
   * - r22
     - bank
     - 4a2afbb, on the route of r19
     - ECO stage on the routed database (detailed route), no final stage or
       sign-off
     - -34.6 (SS, ECO stage, first attempt)
     - not reported
     - -33.3 (FF, ECO stage, first attempt)
     - 55 (incremental, second attempt)
     - 43 (router, first attempt), 38 after pass 5 (second attempt)
     - 18,550 with macros (first attempt)
   * - r23
     - bank
     - d9fd11d, RTL of 5c65642, fill of eef89ae
     - GDS, views and whole sign-off
     - +10.5 (SS, sign-off)
     - 0
     - +1.6 (FF, sign-off)
     - none
     - 0 (router), 0 (deck), LVS clean
     - 18,571 with macros
   * - r24
     - bank
     - d9fd11d, on the route of r23
     - ECO stage on the routed database, no final stage or sign-off
     - +4.7 (SS, ECO stage)
     - not reported
     - -49.8 (FF, ECO stage)
     - none (incremental)
     - 579 (router)
     - not reported
   * - r25
     - slice, flat
     - ff979f9 (sign-off netlists of r20 and r19)
     - flat timing, both modes, every register clocked
     - -242.1 (SS, ``func``)
     - -66,138
     - -38.9 (SS), -57.4 (FF, both modes); shift paths -44.7 (FF, r25b)
     - n/a
     - n/a
     - n/a
   * - r26
     - bank
     - 10cc295, B0 ECO on r19's routed bank
     - B0 ECO and global route; detailed route stopped in its twelfth pass
     - +4.5 (SS, repair estimate)
     - 0 (repair estimate)
     - +2.0 (repair estimate)
     - none
     - 854 (router, 70% of pass 12)
     - 18,623 with macros
   * - r26b
     - bank
     - 9a97a26, B0 ECO on r19's routed bank
     - B0 GDS and whole B0 sign-off (FAIL), detailed route first pass only
     - -50.7 (SS, ECO route stage)
     - not reported
     - -2.4 (FF, ECO route stage)
     - none
     - 10,295 (router, first pass)
     - 18,623 with macros
   * - r27
     - slice
     - 44623e6, r20's databases
     - supply grid rebuilt on r20's final database, static drop (own solve)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - r20's
   * - r28
     - slice
     - b0c2e41 to 197eaa6, RTL of 5c65642, bank of r19
     - global route stopped (overflow; 4,725 after two rounds on the placed database)
     - -47.5 (clock stage)
     - n/a
     - +24.2 (clock stage)
     - 4,725 (placed database, two rounds)
     - not run
     - 18,668 placement area with inflation
   * - r29
     - slice
     - r28 with the middle 340 um at 35%
     - placement stopped (diverged)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - r30
     - slice
     - f97dd21, RTL of 5c65642, bank rebuilt from 57b10af
     - placed; clock stage and route not run
     - +3.9 (placement)
     - n/a
     - +37.0 (placement)
     - 2,951 (placed database, two rounds)
     - not run
     - n/a
   * - r32
     - bank
     - b0cebda, RTL of 5c65642
     - final stage; sign-off clocks and electrical only
     - -43.3 (final)
     - n/a
     - -3.2 (final, FF)
     - none
     - not run
     - n/a
   * - r33
     - bank
     - b0cebda with a 10 ps hold margin, RTL of 5c65642
     - final stage; sign-off clocks, electrical and slack only
     - +2.2 (final)
     - 0
     - +3.7 (final)
     - none
     - not run
     - n/a
   * - r34
     - bank
     - 21aa02a, RTL of 5c65642
     - final stage and whole sign-off run
     - +33.9 (final)
     - 0
     - +8.0 (final)
     - none
     - see record
     - n/a
   * - r35
     - slice
     - b0cebda, RTL of 5c65642, bank of r32
     - placed; clock stage and route not run
     - -22.4 (placement)
     - -1,053.7
     - +40.5 (placement)
     - 1,814 (placed database, two rounds)
     - not run
     - n/a
   * - r36
     - slice
     - 21aa02a, RTL of 5c65642, bank of r32
     - placed; clock stage and route not run
     - -867.2 (placement)
     - -217,620.8
     - +39.4 (placement)
     - 69,096 (placed database, two rounds)
     - not run
     - n/a
   * - r37
     - bank B0
     - 21aa02a (r37b: 94224d1), on r34's routed bank
     - ECO and incremental detailed route, unfinished
     - +33.9 (ECO stage, A0 parasitics)
     - 0
     - +3.0 (FF, B0 uncertainty, A0 parasitics)
     - n/a
     - 1,246 markers after pass 11
     - n/a
   * - r38
     - bank
     - 721802e (attempt 5: 1a2502b), on r34's routed bank
     - ECO stage and final stage, five attempts; not adopted
     - +35.4 (final, attempt 5)
     - 0
     - +2.1 (FF, attempt 5)
     - n/a
     - no router marker
     - n/a
   * - r39
     - slice
     - f67c235 with the line buffer pool (r39_line_buffer_pool.patch), bank of r32
     - placed; clock stage and route not run; not adopted
     - -162.6 (placement)
     - -26,270.4
     - +39.4 (placement)
     - 790 (placed database, two rounds)
     - not run
     - n/a
   * - r40
     - bank B0
     - 721802e, on r34's routed bank
     - ECO, detailed route, final stage and sign-off (SIGNOFF FAIL on two stale pending rows)
     - -41.6 (sign-off)
     - -119.9
     - met (FF, B0 uncertainty)
     - n/a
     - 10 router markers; DRC passed
     - n/a
   * - r41
     - slice
     - scratch global route of r39's placed database with M8 for signals
     - global route of the placed database; not adopted (the specification keeps signals to M7)
     - n/a
     - n/a
     - n/a
     - 191 (r39: 790)
     - not run
     - n/a
   * - r42
     - bank
     - 46f5c3e, on r34's routed bank
     - three ECO rounds, final stage and sign-off
     - +17.7 (final stage)
     - 0
     - +2.8 (FF)
     - n/a
     - no router marker
     - 4,263.7 (sign-off)
   * - r43
     - bank B0
     - 25c1fa2 and later, scratch, on r40's B0 database
     - trial second ECO rounds, routes stopped
     - -41.6 (r40's extraction)
     - n/a
     - n/a
     - n/a
     - 211 and 257 violations after ten passes
     - n/a
   * - r44
     - bank B0
     - 46f5c3e, on r42's signed-off bank
     - ECO stage of the first round; its route ended with its machine
     - +17.7 (ECO stage, before repair)
     - 0
     - -2.2 (FF, B0 uncertainty, before repair)
     - n/a
     - not known
     - n/a
   * - r45
     - slice
     - 784eb14, the flow of r35
     - placement and its global route, on the bank's clock-stage views (r45a) and on r46's final views (r45b)
     - -307.9 (r45a: -268.7)
     - -20,004.9 (r45a: -74,839.8)
     - +40.3
     - 2,320 (r45a: 1,627)
     - not routed
     - n/a
   * - r46
     - bank
     - 3546a1d (flow), a9280fe (sign-off)
     - rebuilt from the repository to its views, and sign-off
     - +17.7 (sign-off)
     - 0
     - +2.8 (FF)
     - n/a
     - no router marker
     - 4,263.7 (sign-off)
   * - r47
     - bank B0
     - 46f5c3e, on r46's A0 bank; third round trial 14d1380
     - two ECO rounds, routes and sign-off; third round stopped in its route
     - -9.6 (sign-off)
     - -27.1
     - +2.9 (FF, B0 uncertainty)
     - n/a
     - 4 router markers, 4 DRC markers (M4.S.1)
     - 4,386.1 (sign-off)
   * - r48
     - slice
     - 9e94dcb and 29b9b26, with (r48) and without (r48b, 391b46f) the routability loop
     - placement, clock stage, the route stage's global route; r48b's detailed route running
     - -29.3 placed, -92.0 clock stage (r48: -182.9, -205.9)
     - -413.4 placed (r48: -11,040.9)
     - +10.0 (FF, clock stage)
     - 0 after 20 rounds (r48: 196); quick route 4,887 (r48: 3,104)
     - 40,688 violations at 40% of the first pass
     - n/a
   * - r49
     - bank B0
     - 241b770, on r47's B0 bank
     - a third ECO round like the second, its route and extraction; not adopted
     - -5.8 (flow's extraction)
     - n/a
     - +2.9 (FF, B0 uncertainty)
     - n/a
     - 26 router markers after 17 passes
     - n/a
   * - r50
     - bank
     - 6bcf7d3; trials with runs/r50_clock_trials.patch and r50_clock_trial7.patch
     - the A0 bank rebuilt to its final stage (r46's figures) and checked against the clock-path limit: 7 pins over 75 ps at SS, 3 at TT, 2 at FF (worst 90.66 ps); seven trials on the clock tree, the clock layers and the ECO, none adopted
     - +17.7 (final stage)
     - 0
     - +2.8 (FF)
     - n/a
     - no router marker
     - as r46 (same database)

Records: ``r32_bank_port_buffer.rst``, ``r33_r34_bank_clock.rst``,
``r35_slice_centre_nets.rst``, ``r36_slice_address_band.rst``, ``r37_bank_b0_incremental.rst``, ``r38_bank_eco_guides.rst``,
``r39_slice_line_buffer_pool.rst``, ``r40_bank_b0_guides.rst``,
``r41_slice_m8_capacity.rst``, ``r42_bank_eco_rounds.rst``, ``r43_bank_b0_second_round.rst``, ``r44_bank_b0_on_r42.rst``, ``r45_slice_reset_generation.rst``, ``r46_bank_rebuilt.rst``, ``r47_bank_b0_rounds.rst``, ``r48_slice_feedthrough_channels.rst`` (runs r48 and r48b), ``r49_bank_b0_third_round.rst``, ``r50_bank_clock_transition.rst``, ``r01_first_synthesis.rst``, ``r02_bank_place.rst``,
``r03_slice_place.rst``, ``r04_slice_place_timing.rst``, ``r05_bank_route.rst``,
``r06_top_size.rst``, ``r07_merged_place.rst``, ``r08_slice_place_timing.rst``
(runs r08 to r08c), ``r09_bank_route.rst``, ``r10_slice_route.rst``,
``r11_slice_status_path.rst`` (runs r11 and r11b), ``r12_slice_issue_path.rst``
(runs r12 and r12b), ``r13_bank_hold_tag.rst`` (runs r13a to r13e),
``r14_slice_route.rst`` (runs r14 and r16), ``r15_bank_route.rst``,
``r17_slice_route.rst``, ``r18_bank_eco.rst``, ``r19_bank_route.rst``,
``r20_slice_route.rst``, ``r20_flat_bank_edge.rst``,
``r21_slice_routability.rst`` (runs r21 and r21b), ``r22_bank_eco.rst``,
``r23_bank_route.rst``, ``r24_bank_eco.rst``, ``r25_flat_timing.rst`` (runs r25
and r25b), ``r26_b0_eco.rst`` (runs r26 and r26b), ``r27_slice_grid.rst``,
``r28_slice_seeded.rst`` (runs r28, r28b, r28c and r29),
``r30_slice_lower_feedthrough.rst``.
Runs r04 to r04c are described in their record, and the flow keeps the scripts
of r04b. Run r05 is the bank with stitched scan chains, a clock tree and a
global route, whose hold figure comes from detoured clock branches. Run r02b is
the bank of r02 after the tag-row select was rewritten and registers kept their
names through synthesis. Run r03b is ``make llc_slice-place`` on the committed
RTL; its worst paths are the same feedthrough outputs as in r03. The bank worst
path is the same tag-compare path, 32 ps shorter in slack. Run r10 times the
placement of r07 with the bank's clock-tree views, which r07's placed views
left out on every bank-to-top path. Runs r08 to r08c used placed bank views
too, so their figures leave out the bank-to-top paths.
Run r09 is the bank with a clock gate copy for each region that the macros
part and clock nets on M2 to M5, up to its detailed route.
Runs r13c to r13e are the bank with its scan chains restitched by clock gate
copy at the clock stage, r13d and r13e also with the channel over the tag
macro and the area in front of its read port kept thin at global placement,
and r13e with detour waypoints inside the core and hold repair at global
route.

``signoff.csv`` holds the figures of the bank's sign-off run of r23, written by
``make signoff-bank SIGNOFF_RECORD=--record``; sign-off's ``record`` check holds
later runs of the bank to them.
