# Yarrow-LLC

Yarrow-LLC is the 256 KB last-level cache slice of a 64-core server chip, in
ASAP7 at 900 MHz (1.111 ns). The slice is non-inclusive: it serves core reads,
takes L2 victims, allocates fills from memory and writes dirty victims back.
It meets the tile's mesh crosspoint over credited request, response and
256-bit data channels, and carries the mesh's east-west link (300 bits each
way, one register stage per direction) across its outline. The top level
`llc_slice` holds the address hash, a 16-entry request queue, the miss-status
table, three writeback buffers, the way-mask configuration and the bank
crossbar. The bank `llc_bank` (64 sets of 8 ways, 11 SRAM macros, pseudo-LRU
within the partition's mask, SEC-DED) is hardened once and placed eight times,
in two mirrored rows about a horizontal spine.


![routed slice](doc/images/llc_slice_route.png)

The slice after the first pass of its detailed route (run r20): eight banks
in two rows about the spine, the top's logic in the spine's centre, the mesh
pins and their buffers on the north edge above the middle channel, the
clock, reset and scan pins on the south edge below it, and the feedthrough
pins on the west and east edges.

![slice placed with the feedthrough in the middle channels](runs/r48_slice_place.png)

The slice placed with its feedthrough registers in the middle channels of
the bank rows (run r48b): the top's logic about the spine's centre, the line
and writeback buffers in bit order in their bands, and the feedthrough
cells in the middle and outer channels. Its global route has no overflow.

The state of the work: the bank is built from the RTL frozen at 5c65642,
and the top from that RTL with one change since, to its reset generation
(784eb14), which the failing case `tests/cases/por_stale_replies.case` asked
for. A power-on reset alone advances the generation as a warm reset
does, so replies to transactions from before it are dropped, and only both
reset inputs low together, as at power-up, clear it. The bank's A0 database
is the route of run r34 (flow of 21aa02a, which the flow rebuilds unchanged)
after three rounds of the scripted ECO stage on the routed database (run
r42). Built again from the repository on a replaced machine (run r46), every
stage gave r42's figures, and its whole sign-off run ends SIGNOFF PASS: no
router marker, LVS and DRC clean, setup +17.7 ps at SS, hold +2.8 ps at FF,
and no pin over 100 ps of transition (31 in r34). Held to the clock-path
transition of 75 ps, which sign-off's electrical group does not judge, the
same database (rebuilt again in run r50) misses on 7 leaf buffer inputs of
the clock tree's upper levels at SS, worst 90.66 ps, 3 at TT and 2 at FF,
in both modes (Known issues). The clock port's net,
114.9 ps at the tree's roots in r34, reads 73.4 ps since the ECO moves the
roots onto the straight line from the clock pin, where the net runs on M5
over the tag macro; a stronger driver on the clock port was refused by
sign-off's `sdc` group, since the specification's `BUFx4_ASAP7_75t_R`
drives clock ports too. Nets that a round routes again came out up to 2.25
times their half-perimeter, so each later round scales its wire estimate by
the largest such ratio of the round before (runs/r42_bank_eco_rounds.rst).
Hold at FF (+2.8 ps) is below the 4 to 6 ps that flat timing of the slice
takes from hold inside a bank. The bank's B0 ECO on the signed-off database
(run r44) did not finish before its machine was replaced; repeated on the
rebuilt database with two rounds (run r47), it is LVS clean and meets
hold, its hold buffers (1.92%) and SLVT share (0.41%), but its sign-off
ends SIGNOFF FAIL with 4 router and 4 DRC spacing markers on M4 and M2
beside the straps left of a data macro and at the tag macro, setup -9.6 ps
at SS on 3 endpoints, and 54 pins over the B0 transition of 75 ps (worst
206.3 ps behind a buffer that the second round added); the DRC markers
had no pending row when it ran and have one now. A third round with the
A0 rounds' detour-scaled estimate made the route worse (231 violations
after 13 passes) and was stopped, and a third round like the second (run
r49) cleared those markers but left 26 new ones where its own cells went
(setup -5.8 ps, 36 pins over 75 ps), so it is not adopted either. The
slice does not route yet. Every placement from r20 to r45 overflowed its
global route in one column at the die's centre line, where the 600
feedthrough registers stood in the spine and met the top's buses. The
registers now stand in the middle channels of the bank rows, and each link
crosses the inner banks on M6, buffered only in the spine's outer parts and
the outer channels (runs/r48_slice_feedthrough_channels.rst). Placed that
way without the routability loop (run r48b), the slice's route stage ends
its global route without overflow, the first time since r20 with the
flow's layer adjustments, at placed setup -29.3 ps and clock-stage setup
-92.0 ps at SS. On global-route parasitics it reads setup -544.2 ps and hold
-651.5 ps at SS, the worst behind one leaf of a line buffer's gated clock
whose 31 registers stand over 156 um. Its detailed route's first pass had
reached 40% with 40,688 violations when these figures were written (r20:
100,841 at 80%). The grid's missing connections are fixed,
and an own solve reads 1.86% and 1.64% of static drop against 2.3% (run
r27), not yet confirmed by sign-off. Only the bank's A0 revision is signed
off, with the clock-path misses above; the slice is not signed off in A0
or B0, the bank not in B0, and release 1.0 is not made. The figures come from the commits and runs that
each row names, all of them reachable from the commit of this README.

## Targets and results

Figures come from the runs named. Runs are described in `runs/`; SRAM timing
and power rest on the macros' typical-only views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass (15 of 15 items) | `make bench`, 52ee34f |
| lookups, txdat, rxdat per hundred cycles (workload) | at least 90 each | 96, 96, 96 | `+test=workload`, cda4839 |
| first beat of an uncontended hit | at most 11 cycles | 11 cycles in each of 588 hits: 8 in an idle slice and 580 in a busy one, beside other banks' victim line writes (92), fill line writes (33), clean-victim completions (158) and read misses in flight (113, 57 of them with all 8 entries taken); 174 hits that an older request or another beat could have delayed counted as contended, worst 13 cycles | `+test=latency` in `make bench`, 52ee34f |
| line and branch coverage, all runs | at least 90% each | 99.8%, 99.6% | `make bench`, 52ee34f |
| mutants caught, slice draw | 85% of 30, 70% of 20 (control) | 28 of 30, 19 of 20 | `make bench`, 52ee34f |
| mutants caught, bank draw through the slice bench | 85% of 30, 70% of 20 (control) | 28 of 30, 18 of 20 | bank sign-off of run r46, a9280fe |
| wait of the oldest request turned away for a miss-status entry | memory read at most 6 cycles after beat 1 of the answer that frees the entry | 6 cycles; 67 (fails) on a copy of the RTL with the turn-away removed | `+test=latency` (`reservation_wait_case`), dd58bc4 |
| protocol model check | no error | no error, 488 k and 318 k states | `make model`, 4142c7c |
| bank cells, synthesized, without buffers and ties | at most 72,000 (planned 48,000) | 19,358 | run r15, f07f4e1 |
| slice cells, synthesized (sign-off's `size`, banks not counted) | the locked 122,000, with the top planned at 61,000 at 8 miss-status entries | 66,275, passes (60,935 logic cells without buffers and ties) | `signoff run --only size` on the netlist of run r20, 5c65642 |
| slice cells, synthesized with the new reset rule | the locked 122,000 | 65,812, passes | `signoff run --only size` on the netlist of run r45, 784eb14 |
| bank placed setup WNS / TNS, SS | WNS at least -56 ps | +55.4 ps / 0, hold +18.8 ps | runs r13d and r13e, flow of f07f4e1 |
| slice placed setup WNS / TNS, SS, bank outputs timed | WNS at least -56 ps | +3.7 ps / 0, hold +15.7 ps, on the spine of 122.6 um, placed for routability (r12b: +4.7 ps, r11b -87.8 ps, r10 -405.0 ps) | run r20, f7f7749 |
| slice after its clock tree, SS | | setup -58.1 ps / -4.9 ns, hold +8.8 ps, bank edge skew +0.8 to +13.2 ps (FF -5.7 to +7.6 ps), placement parasitics | run r16, RTL of 9a0c8f0 |
| slice after its clock tree on the routed bank's views, SS | | setup -43.9 ps / -5.7 ns, hold +9.8 ps with 3,020 hold buffers, bank edge skew +1.8 to +12.7 ps (FF +18.4 to +23.7 ps), placement parasitics (r17: -84.4 ps, 5,298 hold buffers) | run r20, f7f7749 |
| slice global route | no overflow | none (r14: 2,443 gcells), setup -250.8 ps at SS, hold -56.0 ps at FF on 489 endpoints, global-route parasitics; the spine's centre full on every layer up to M4 | run r20, f7f7749 |
| slice detailed route | no violation | 133,722 markers after the first pass only (r17: 167,520), 96% of those listed in the spine's centre | run r20, f7f7749 |
| slice spread for the router's capacity | | placed setup -2.3 ps, hold +16.5 ps; clock stage setup -65.0 ps, hold +23.6 ps; global route at adjustments of 0.5 (M2) to 0.1 (M5 to M7): overflow 1,428, setup -617.9 ps and hold -311.4 ps at SS with the top's clock nets detoured; detailed router's first pass 30,604 markers at 80% of the pass, against r20's 100,841 at the same point (133,722 at its end) | run r21, flow of 061e6b9 |
| slice placed from the spine's routing budget (seeded registers) | global route without overflow | placed setup -12.8 ps, hold +36.3 ps; clock stage setup -47.5 ps, hold +24.2 ps with 1,874 hold buffers, bank edge skew -7.3 to +15.7 ps at SS; global route of the placed database 4,725 overflow after two rounds, 2,041 of it at the feedthrough column; the flow's global route still overflowing after 20 rounds (stopped) | run r28, flow of 197eaa6 with the grid of 44623e6 |
| slice placed with the feedthrough registers in the spine's lower half | global route without overflow | placed setup +3.9 ps, hold +37.0 ps, 44 endpoints repaired after legalization in 15 s; global route of the placed database 2,951 overflow after two rounds (M2 1,163, M4 982, M6 796), 2,115 of 2,189 gcells between x 320 and 400 um | run r30, f97dd21 |
| slice placed with the new reset rule on the bank's final views | global route without overflow | placed setup -307.9 ps / -20.0 ns, hold +40.3 ps (before repair -341.8 ps); the global placer diverged and went back to an iteration at 19% overflow; global route of the placed database 2,320 overflow after two rounds (M2 1,412, M4 684, M6 220), 963 of 1,099 gcells at x 340 to 400 um; on the bank's clock-stage views (r45a) 1,627 and -268.7 ps | run r45, 784eb14 |
| slice with the feedthrough registers in the middle channels of the bank rows, links across the inner banks on M6 | global route without overflow | placed setup -29.3 ps / -0.4 ns, hold +36.8 ps; clock stage setup -92.0 ps at SS, hold +10.0 ps at FF; the route stage's global route (20 rounds) without overflow; on its parasitics setup -544.2 ps and hold -651.5 ps at SS; placed with the routability loop (r48): -182.9 ps / -11.0 ns and 196 overflow | runs r48b and r48, 9e94dcb and 29b9b26 |
| slice placed as r30 on the bank views of the day, centre nets traced | global route without overflow | placed setup -22.4 ps, hold +40.5 ps; global route of the placed database 1,814 overflow after two rounds (M2 899, M4 553, M6 354), 989 of 1,137 gcells at x 340 to 400 um; nets there: feedthrough 1,142, address compares 1,202, unnamed logic 1,732 of 6,020 | run r35, b0cebda |
| slice with the address registers seeded in one band west of the centre | global route without overflow | placed setup -867.2 ps; global route 69,096 overflow after two rounds; taken out | run r36, 21aa02a |
| slice with a pool of four line buffers for the eight miss-status entries (storage redesign) | global route without overflow | synthesized top 59,756 cells (66,283 at the freeze); placed setup -162.6 ps, hold +39.4 ps; global route 790 overflow after two rounds (M2 466, M4 228, M6 96), 404 of 442 gcells at x 360 to 380 um; workload 90 (96 at the freeze); not adopted (design review PR-1 to PR-11) | run r39, f67c235 with runs/r39_line_buffer_pool.patch |
| slice static IR drop at the bumps | at most 2.3% (0.7% in the bank) | own solve on the grid of 44623e6 rebuilt on r20's final database: VDD 1.86% (13.0 mV at the bank pins), VSS 1.64% (11.4 mV), the top's cells 5.4 and 7.0 mV; sign-off's `ir` not yet run on it (r20: VDD 7.34%, VSS 31.1%) | run r27, runs/r27_slice_grid.rst |
| slice flat timing, both levels' sign-off netlists and parasitics | setup and hold met | all 51,042 registers clocked in both modes; `func` SS: setup -242.1 ps / -66.1 ns, hold -38.9 ps / -2.4 ns; `func` FF: setup +154.1 ps, hold -57.4 ps / -15.0 ns; `scan_shift`: setup met, hold -38.9 ps at SS and -57.4 ps at FF on functional paths into D pins, and -19.5 ps at SS and -44.7 ps at FF on 22 and 322 shift paths into SI pins | `make flat-timing` on runs r20 and r19, runs r25 and r25b, ff979f9; runs/r25_flat_timing.rst |
| slice final timing, flow's extraction | setup and hold met | setup -242.1 ps / -66.2 ns at SS, hold -57.4 ps / -12.2 ns; bank clock pins 13.8 to 43.0 ps early at SS, -21.4 to +18.3 ps at FF against the view's 330.0 ps of insertion (r17: 80 to 119 ps early at SS); against the mean latency of the banks' flip-flops, their registers are 69 to 99 ps early at SS | run r20, f7f7749; runs/r20_flat_bank_edge.rst |
| bank clock, SS, final | macros about 100 ps ahead | flip-flops 262.1 to 364.6 ps (mean 291.8 ps), macros 111.2 ps ahead (r34: 283.9 to 373.1 ps, 102.7 ps) | run r42, 46f5c3e |
| bank final timing, sign-off | setup and hold met | setup +17.7 ps at SS, hold +2.8 ps at FF (r34: +33.9 and +8.0 ps); hold is below the 4 to 6 ps that flat timing asks for | run r42, 46f5c3e |
| bank hold at the macro inputs, FF (DR-14) | met, 10 ps uncertainty in B0 | +31.4 ps over 1,527 pins with A0's 5 ps, an estimate (r34: +16.9 ps) | `make macro-hold` on run r42's sign-off run, 46f5c3e |
| bank route | no violation | no router marker, LVS clean, no DRC marker; the ECO's three rounds routed 165, 80 and 7 nets again and ended with 2, 1 and 0 markers | run r42, 46f5c3e |
| bank clock and port checks, sign-off | clock pins 60 ps at TT, port skew 55.6 ps | passed: clock pins at most 36.4 ps at TT, port skew 24.8 ps at SS (r34: 20.0 ps) | run r42, 46f5c3e |
| bank transitions, sign-off | 100 ps | no pin over at any corner, worst 98.0 ps at output `sts_victim_tag[5]` at SS; the clock port's loads 73.4 ps (r34: 31 pins over, worst 159.8 ps, the port's net 114.9 ps) | run r42, 46f5c3e |
| bank clock-path transitions, own check (sign-off does not judge them) | 75 ps at every corner, both modes | missed: 7 pins over at SS (worst `clkbuf_leaf_12_clk/A` 90.66 ps), 3 at TT (83.54 ps), 2 at FF (82.34 ps), all leaf buffer inputs behind the branch nets `clknet_1_0__leaf_clk`, `clknet_1_1__leaf_clk` and `clknet_2_2__leaf_clk_regs` | `make clock-transition` on run r50 (flow of 6bcf7d3), check of 8ad6621 |
| bank ECO on the routed database (scripted stage) | transitions at most 100 ps, no new router marker, hold kept | three rounds on r34's route, each on the extraction of the one before: 83, 58 and 4 cells added, 1 resized, 2 moved (the tree's roots, onto the clock pin's line); later rounds estimate their changed nets at 2.25 and 2.29 times their length, the longest detour measured in the round before; 2.3 hours at 4 threads (r38, one round: 12 pins over, hold +2.1 ps) | run r42, 46f5c3e |
| bank static IR drop, power | at most 0.7% | IR drop 0.45% (3.17 mV on VSS) with ideal supplies at the M5 pins; power 73.6 mW, estimates | run r42, 46f5c3e |
| bank sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 groups passed, recorded in `runs/signoff.csv`; `lock` is N/A in the run, made in a second checkout, and passed in a run of its own | run r42, 46f5c3e |
| bank rebuilt from the repository on a replaced machine | the same database | every stage's figures equal r34's and r42's (12 route passes, ECO rounds 83, 58 and 4 added); SIGNOFF PASS, 29 groups passed, lock and record among them; 6,196 s of tool time at 4 threads | run r46, 3546a1d (flow) and a9280fe (sign-off) |
| bank B0 ECO, on r34's routed bank | at most 2% moved, hold buffers under 10% of the cell area, SLVT at most 28% | 1,167 added (837 long-wire repeaters, 316 load buffers, 12 detours, 2 hold buffers), 45 resized, 3 swapped, 14 moved (0.05%), none removed; hold buffers 1.91%; the touched nets routed along guides from a whole global route: 10 router markers after 16 passes (r37, incremental global route: 1,246 after pass 11); sign-off's `frozen` group passed | run r40, 721802e |
| bank B0 sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 22 groups passed: `clocks` and `drc` failed only because their pending rows no longer applied (both groups pass and the rows are removed); open: routing (10 markers), lvs (3 shorts), slack (setup -41.6 ps at SS on 9 endpoints), electrical (75 pins over 75 ps, worst 186.7 ps), record | run r40, 721802e |
| bank B0 ECO, on r42's signed-off bank (first round) | at most 2% moved, hold buffers under 10% of the cell area, SLVT at most 28% | 1,059 added (728 long-wire repeaters, 310 load buffers, 11 detours, 10 hold buffers), 19 resized, 3 swapped, 8 moved (0.03%), none removed; hold buffers 1.92%; its route had not finished when the machine running it was replaced | run r44, 46f5c3e |
| bank B0 ECO, on r46's rebuilt A0 bank (two rounds) | at most 2% moved, hold buffers under 10% of the cell area, SLVT at most 28% | round 1 as r44; round 2 on round 1's extraction: 95 added, 6 resized, 5 swapped, 2 moved, 226 nets routed again, 4 router markers after 17 passes; hold buffers 1.92%, SLVT 117 of 28,286 cells (0.41%), B0 hold uncertainty and transition limit in both modes, each passed with its bad case rejected; a third round (14d1380) stopped at 231 violations after 13 passes | run r47, 46f5c3e and 01a8c44 |
| bank B0 sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 24 groups passed: `lvs` failed only because its pending row no longer applied (LVS clean, row removed), `drc` on 4 M4.S.1 markers with no row then (row added); open: routing (4 markers), slack (setup -9.6 ps at SS on 3 endpoints), electrical (54 pins over 75 ps at SS, worst 206.3 ps), record; with the pending rows of this README, `--only lvs,drc,routing,slack,electrical,record` reads lvs PASS and the other five OPEN | run r47, 8424f94 and 9c35378 |
| bank B0, a third round like the second, on r47 | no router marker | 42 added, 2 resized, 5 swapped, 1 moved; 26 router markers after 17 passes (r47: 4), setup -5.8 ps at SS, hold +2.9 ps at FF, 36 pins over 75 ps; not adopted | run r49, 241b770 |
| slice B0 ECO | | not run: it waits for a routed A0 slice | |
| slice sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL after 5.4 hours, 19 groups passed; failed: macros, ir, clocks, which had no pending row then and have one now; open: size, routing, drc, lvs, slack, electrical, and levels for the bank's OPEN (each in `signoff/pending` with its figure); power 643.1 mW, an estimate | run r20, f7f7749 |
| flat utilization | 53% | 53.1%: top cells 15,547 um2, bank cells 8 x 4,334 um2, macros 8 x 14,196 um2 over a core of 308,190 um2 (cells with taps, without fill) | floorplan check on the final databases of runs r20 and r19; f7f7749 |
| early sign-off, both levels | PARTIAL, no failure | PARTIAL, no failure | `make early-bank early-slice`, CI rehearsal on 21d3905 |
| control outputs after reset, four-state RTL run | never X or Z | 47 outputs known in all 1,973 cycles, through a power-up, a warm reset and a power-on reset alone, each with traffic after it | `make xprop`, 784eb14 |
| SLVT cells of each level | at most 28% | bank 0 of 27,132 (final, run r42); slice 0 of 108,476 (final, run r20) | `scripts/slvt_share.tcl` as `make slvt-share` runs it, runs r42 and r20 |
| scan shift through every chain | every chain shifts | bank: 4 chains, 1,444 shift cycles, on its sign-off netlist (run r42); slice with its banks: 40 chains, 1,874 shift cycles (328 s), on the sign-off netlists of runs r20 and r19 | `scripts/scan_shift.sh` as `make scan-shift` runs it, runs r42, r20 and r19 |

`MSHR_ENTRIES` is 8, the count in its range of 8 to 16 nearest the planned top
size (run r01).

![routed bank](doc/images/llc_bank_route.png)

The routed bank (run r19): data macros in mirrored pairs facing their pin
channels, tag and check-bit macros and the logic in the row by the spine edge,
the pins on the south (spine) edge.

![slice congestion after global route](runs/r20_slice_congestion.png)

The slice's routing congestion after its global route of run r20 (red is
full): no gcell is over, but the band of the spine's centre under the north
row's inner banks, where the mesh port registers meet the mesh nets from
the north edge, and the column of feedthrough registers at the die's centre
line use every track up to M4, and the detailed router's first pass left
its markers there.

## RTL freeze

RTL freeze is declared at `5c65642`, the last change to `rtl/`, whose RTL
both levels were built from in runs r19 and r20. From here an RTL change
needs a reason from a report, a review finding or a failing test, given in
its commit message.

One change has been made since: 784eb14 changes the top's reset generation
(`rtl/llc_reset.sv`) for the failing case `tests/cases/por_stale_replies.case`,
in which fills, a write grant, victim beats and a configuration beat from
before a power-on reset alone were taken by the entries and buffers reused
after it. The bank's RTL is unchanged.

The outline that goes with it, from the measured standard-cell area of both
levels (cells and taps, without fill; floorplan check on the final databases
of runs r20 and r19) and the 88 macros at 53% flat utilization:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| slice die at 53.0% | 737.424 | 426.060 | 314,187 |
| slice core at 53.0% | 733.104 | 421.740 | 309,179 |
| slice die of run r20 (53.1%) | 737.424 | 424.710 | 313,191 |
| bank (die and core width) | 174.528 | 146.340 | 25,540 |

The measured cell areas are 15,547 um2 for the top and 4,334 um2 for each
bank (4,222 um2 without taps in the bank's sign-off run), 50,219 um2 flat,
and the macros take 113,571 um2. The width follows from four bank columns
with channels of 11.664 um; the height is the core area over that width, in
whole rows of 0.27 um, with a margin of 2.16 um round the core.

## Known issues

Misses of the kit's rules or the project's own limits that the installed
sign-off command does not show, by the names that its items take:

- `llc_bank:electrical:slew/func/SS`: 7 pins over the constraints'
  clock-path limit of 75 ps (the design's limit, 100 ps, is met):
  `clkbuf_leaf_12_clk/A` 90.66 ps, `clkbuf_leaf_4_clk/A` 86.08,
  `clkbuf_leaf_16_clk_regs/A` 85.30, `clkbuf_leaf_11_clk/A` 83.95,
  `clkbuf_leaf_13_clk/A` 82.74, `clkbuf_leaf_17_clk_regs/A` 82.67,
  `clkbuf_leaf_15_clk_regs/A` 77.97.
- `llc_bank:electrical:slew/func/TT`: 3 pins over 75 ps:
  `clkbuf_leaf_12_clk/A` 83.54 ps, `clkbuf_leaf_4_clk/A` 77.93,
  `clkbuf_leaf_16_clk_regs/A` 75.66.
- `llc_bank:electrical:slew/func/FF`: 2 pins over 75 ps:
  `clkbuf_leaf_12_clk/A` 82.34 ps, `clkbuf_leaf_4_clk/A` 75.46.
- `llc_bank:electrical:slew/scan_shift/SS`, `/TT` and `/FF`: the same
  pins and figures as in `func`, since both modes time the same tree.

The figures are those of `make clock-transition` (the project's own check,
each corner and mode in a session of its own) on the A0 bank's final
database and SPEF of run r50, built from the flow of 6bcf7d3, which gives
every figure of runs r42 and r46. Every pin over is a leaf buffer's input
on a net of the tree's upper levels, 22 to 70 um from its branch buffer:
`clknet_1_0__leaf_clk` has 191.7 um of wire, and its leaves are 0.9 to
2.3 kohm from a branch buffer that the ECO has already made `BUFx16f`
(`clkbuf_leaf_12_clk` and `clkbuf_leaf_4_clk`, 68.1 and 69.6 um away);
the branch buffers of the other two nets are `BUFx12f`, and making them
`BUFx16f` in the ECO (trial 1) left `clknet_1_1__leaf_clk`'s leaves slower
once it was routed again (`clkbuf_leaf_11_clk/A` 83.3 to 92.5 ps).
Seven trials on the clock stage, the route's clock layers and the ECO's
clock rules each left pins over the limit or broke hold, and none is in
the flow (runs/r50_bank_clock_transition.rst, with the trials' flow in
runs/r50_clock_trials.patch and runs/r50_clock_trial7.patch). The B0 bank
of run r47 was built on the same A0 database; its sign-off's electrical
group, which holds every pin to B0's 75 ps, already fails (54 pins, a
pending row).

## Open

- The slice does not route yet. Every placement from r20 to r45 overflowed
  its global route in a column at the die's centre line, where the 600
  feedthrough registers stood in the spine and met the top's own buses
  (runs/r35_slice_centre_nets.rst). Seeding the address compares' registers
  away from the column (r36) and a pool of four line buffers (r39, not
  adopted: it breaks the eight outstanding misses) did not clear it, and
  with M8 open to signals the column lacked a few hundred tracks (r41).
  With the registers in the middle channels of the bank rows and the links
  across the inner banks on M6, the route stage's global route of run r48b
  has no overflow (runs/r48_slice_feedthrough_channels.rst). Still open:
  the detailed route of r48b, whose first pass had reached 40% with 40,688
  violations when this was written; its
  timing on global-route parasitics (setup -544.2 ps, hold -651.5 ps at SS,
  the worst behind a leaf of a line buffer's gated clock whose 31 registers
  stand over 156 um: the tree builder clusters each clock gate's sinks, and
  each line or writeback buffer gate's 256 registers lie along the 500 um of
  the bit order, so 62 line buffer and 12 writeback buffer leaves span more
  than 50 um); the crossings' transition
  against the 75 ps of B0 (design review FT-1), which only an extracted
  route can show; and the global placer's divergence with the routability
  loop (runs r45 and r48), which the flow no longer runs.
- The global router gives a non-default rule up one net at a time while
  any overflow lasts and starts its rounds again after each (runs r28 and
  r48), so the slice's rules, the clock tree's upper levels at twice the
  spacing and the feedthrough crossings at twice the M6 spacing, are held
  back from the global route and applied by the detailed router only. The
  clock rule no longer doubles the width, which no layer's width table
  allows.
- The slice's whole sign-off run of r20 (`make signoff-slice`, 11 jobs, 5.4
  hours beside other runs) ended SIGNOFF FAIL, 19 groups passed, failed:
  macros, ir and clocks, open: size, routing, drc, lvs, slack, electrical
  and levels. Passed: lock, design, structure, bench, equiv, coverage,
  placement, gatesim (24 of 24 netlist runs), mutants, rtl, grid,
  parasitics, corners, power (estimate), crossings, exceptions, constrained
  and sdc, and the three bench goals. Open with their rows: size, LVS (4,239
  shorts, VDD to VSS among them), electrical (2,801 pins over 100 ps at SS),
  slack (setup -242.1 ps, hold -57.4 ps), DRC (20 rules in the spine's
  centre on 637 of 3,182 windows) and routing (39 of its 43 rule items,
  106,042 entries in its list of violations). Three groups failed on items
  that no row covered when it ran, and have rows now. `macros` found that
  r20 was placed on the bank's clock-stage LEF, whose obstructions on seven
  layers end 0.108 um lower than the final LEF's. `clocks` found port skew
  of 106.3 ps at SS against 55.6 ps on 115 of the 1,295 port registers, and
  clock pin transitions of 168 ps at TT against 60 ps on 3,018 of the top's
  12,938 registers, where the tree's nets run through the spine's crowded
  centre. `ir` gave the first static drop of the slice's grid against its
  bump sources: 7.34% on VDD at the banks' supply pins (every bank 4.5 to
  7.3%) and 31.1% on VSS in one row at the spine's north edge near x 281 um,
  against 2%. The causes were the spine's outer VSS rails without a via to
  M5 between channels, M6 straps far from the banks' centre line where the
  analysis feeds each bank, and bump points written for an older outline
  (run r27). The grid of 44623e6 fixes them; sign-off's `ir` group has not
  run on it, and an own solve with r20's one feed point a strap reads VDD
  2.40%, so the pass rests on the pads' footprint in the bump model.
- The slice's clock trunk is estimated on M6 since run r20 (r17's M5
  estimate left the banks' clock pins 80 to 119 ps early once extracted).
  In runs up to r20 the trunk and the clock report took a bank's insertion
  from its view's `max_clock_tree_path` (330.0 ps at SS), which is the
  latency of the bank's latest flip-flop without derates. Flat timing
  showed the bank's flip-flops clocked 274.1 ps after the pin on average
  with the late derate, so the banks' registers ran 69 to 99 ps early
  against the top's registers beside them at SS (26 to 66 ps at FF), where
  the report had 13.8 to 43.0 ps; the worst flat hold path at SS, from bank
  1's status output register to the top's register that captures it,
  splits its 179.7 ps clock gap into those parts and the 5% derate
  (runs/r20_flat_bank_edge.rst). The bank's abstract stage now writes the
  mean late latency of its flip-flops beside each view (273.7 ps at SS,
  176.1 ps at FF on r19's final database), and the trunk and report take
  that. Only a clock stage of run r21 has been built on it so far.
- The slice's global-route figures (run r20): setup -250.8 ps at SS and
  hold -56.0 ps at FF on 489 endpoints (139 of them scan inputs), with
  repair on placement parasitics ahead of the global route, since repair on
  global-route parasitics did not get through `repair_design` at the slice
  (run r17).
- The slice misses setup by 43.9 ps after its clock tree (run r20; r17:
  84.4 ps), where setup repair is bounded at 100 moves. Each move updates
  about 111,000 timing tags at the slice, a few seconds each, so unbounded
  repair did not finish in 45 minutes (runs r10 and r14).
- The slice's `func` mode has no setup check on `scan_out`, which the test
  controller reads only while it shifts, nor on `scan_in`, whose every port
  ends at a chain's first SI pin with SE held at 0. Flat timing proves the
  second on every run, and the scan shift bench fails on any sample of
  `scan_out` taken with `scan_enable` low (tests/cases/scan_out_low). Timed
  in `func` at SS, 13 `scan_out` ports missed setup by up to 210.7 ps and 18
  `scan_in` ports by up to 89.3 ps (run r25). The slice has been placed on
  the changed constraints (r28) but not signed off on them. The assertion
  binds the project's own scan bench; the chip's test controller is bound
  only by the integration notes.
- A tag parity error found by a read that hits in another way of the row,
  or by a victim write, drops a dirty line held in the failing field with no
  sign at any port, and a later read returns memory's older copy as good
  data (design review F-1, tests/cases/tag_scrub_on_hit.case). Containing
  it needs an error port or a correcting tag code, an RTL change that would
  reopen both levels, and it is not made.
- The bank's A0 is signed off (run r42), but its hold at FF is +2.8 ps,
  under the 4 to 6 ps by which flat timing of the slice reads hold inside
  a bank worse than the bank alone, so the slice's flat timing may find
  hold misses inside the banks. The worst paths launch from registers on
  the delay chain beside the clock pin and capture behind the moved root
  and a clock gate, 81.9 ps later at FF (runs/r42_bank_eco_rounds.rst).
  In the third ECO round the hold repair found 7 endpoints at 2.94 ps,
  under its 6 ps margin, changed no cell and ended at 6.845 ps, which the
  session's timing then read too, with setup and the endpoints' nets
  unchanged. Run alone on the same database and SPEF, the same command
  inserted 7 `BUFx2` buffers and reached the same 6.845 ps. The step of the
  round that makes the difference is not yet found (runs/r46_bank_rebuilt.rst).
- The bank's ECO rounds take 2.3 hours at 4 threads (run r42), which the
  5 hours of `make signoff` must hold beside the slice.
- Run r09b, the bank routed before its chains were restitched by clock gate
  copy, is kept as the record of the hold and tag-corner misses that r15
  removed (hold -54.8 ps at FF, 190 router markers).
- CI builds the bank's views from its placed database, which leaves the bank
  outputs untimed in the early sign-off of the slice.
- `make signoff` has never run to its end in one go. It now runs the bank's
  sign-off beside the slice's flow and the slice's A0 run without its DRC
  decks (`SLICE_SIGNOFF=signoff-slice` puts them back), and logs each part's
  time in `build/signoff.times`. The parts measured so far: the bank from
  the RTL to its routed database in 78 minutes at 4 threads (run r23, its
  route 70 minutes), the slice to its clock stage in about 2.2 hours at 4 threads on
  a loaded machine (run r28) with a global route that does not end while it
  overflows, and the slice's whole sign-off run in 5.4 hours at 11 jobs, of
  which DRC took about 3.5 (run r20). The 5 hours asked of the whole run are
  not met until the slice routes in one pass of its flow, and the bank's ECO
  rounds add 2.3 hours (run r42).
- The bank's own mutant draw leaves four survivors. Three change the bank's
  `rd_` and `sts_` outputs only in cycles without `rd_valid` or `sts_valid`, or
  the tag macro's pins during reset, none of which the interface defines or
  the slice ports show. The fourth (`write_beat` stuck at 1 in
  `llc_bank_write_buffer.sv:78`) loads the beat 1 slot of write-buffer line 0
  with beat 0 as well, and beat 1 overwrites it in the next cycle. Only a line
  write reads the slot, at the earliest in the cycle after its beat 1 is
  stored, and line 0 takes beats only while it is empty, because the top sends
  a line write only with one of the bank's two write credits, which return as
  lines leave. The mutant of the same line that reloads the beat 0 slot of
  line 0 from the idle write-data register is caught by
  `tests/cases/line_write_behind_scrubs.case`, so the draw's mutants run on
  f8bc17a catches 28 of 30 and 18 of 20. In that case two reads that fail on
  tag parity in two rows of bank 0 hold its commands while both rows are
  scrubbed, so the first of two line writes still waits when the second is
  in, and the line read back has zeros in beat 0. The case reaches that state
  in one round at each of its two memory delays, so a change in the timing of
  the bank or the crossbar can move it out of the case's range of idle steps.
- The bank's outputs are checked only through the slice ports, because the
  sign-off's design check rejects a bench that binds a monitor into the bank.
- Mutant survivors of the slice's draw at 52ee34f, none with an effect that
  the specification constrains: the writeback arbiter's priority mask
  (`llc_rr_arbiter.sv:29`), an order the specification leaves free with no
  bound on the wait; and the kind and sent terms of a miss-status entry's
  data-beat match (`llc_mshr.sv:542`), since every beat of the current
  generation with the entry's index is one that the entry awaits
  (configuration beats carry index 0). The buffer-live term of a writeback
  buffer's response (`llc_wb_buffers.sv:161`), a survivor of the draws at
  5111f8e and 52ee34f that the tool set aside in the draws between, changes
  no register, so no test can catch it. The response feeds only the buffer's grant, which needs the
  request sent, and its completion, which needs the grant. A buffer that is
  not live has its request-sent and granted flags both clear after reset, or
  both set after the completion that freed it, and an allocation clears both.
  A stray response to it then meets neither condition, or sets a granted flag
  that is already set and clears a live flag that is already clear.
- `tests/cases/victim_retire_release.case` checks the exact cycle of a memory
  read, so a change to the release timing or the bench's delays moves it.
- The message model runs three requests instead of four to stay within five
  minutes (doc/model.rst).
- Synthesis moves the zero-wire slack of unchanged paths by 45 to 80 ps from
  one netlist to the next (runs r08 and r12), since the mapper is given no
  delay target.
- B0 (run r37): the bank's ECO now removes only the wires of the nets that
  it touches and routes those again, each detailed-route attempt in a
  session of its own, which got past the router's DRT-1231 stop of runs
  r24 and r26. The route converges slowly (1,246 markers after pass 11),
  with most markers M4 shorts where repair's repeaters stand between the
  data macros; run r37b, with those repeaters detoured as at the A0 stages,
  was still in its first passes. Sign-off's format gives no way to bind
  the B0 hold uncertainty or transition limit, so its sdc check holds the
  B0 constraints to A0's figures and `make b0-constraints` checks the B0
  ones.
- The reset generation is cleared while both reset inputs are low
  together, so the chip must assert them together only at power-up, with no
  reply to the slice in flight (Integration notes, The crosspoint). A
  register without any reset would hold an unknown generation from power-up,
  and in the four-state run every read then stalls (a trial with the
  generation never cleared). The bench's `+test=feedthrough` asserts both
  inputs together in mid-traffic, and its guard found no held reply of the
  generation that followed.
- The bench no longer deletes held replies at a reset. It fails a run in
  which a held reply carries the generation that a reset has just begun, so
  every run keeps within the limit of the Integration notes (a reply reaches
  the slice before the fourth reset after its request), and no run shows
  what a reply beyond that limit does. In `tests/cases/por_stale_replies.case`
  the write completion held over the power-on reset changed no result with
  the old rule; only that guard caught it there.
- The latency run's test of contention is cautious: a hit that an older
  request could have delayed at the issue decision, or whose beat 0 cycle
  held another txdat beat, counts as contended (174 hits, 71 of them on
  time), so a late hit among those would not fail the run. The busy rounds
  displace no dirty line and hold 16 txdat credits, so a displaced line's
  pop and a missing credit, both stated as contention, never occur in them,
  and a hit that loses exactly one issue decision (12 cycles) is not timed on
  its own.
- Not yet done: a converged route of the slice, its sign-off `ir` on the
  new grid, A0 sign-off of the slice, an A0 bank whose clock paths meet
  75 ps (Known issues), a routed B0 bank that passes sign-off, the slice's
  B0 ECO, and release 1.0.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` (calls `make ci`) | the test command: lock, design, bench, coverage and mutants of both draws; the bank through placement and its abstract; early sign-off of both levels; the floorplan check and the four-state reset run, each with its bad case; the clock-path transition check's bad case; ending `ci: 8 passed, 0 failed`, about 15 minutes on a clean clone of 8ad6621 here with an empty HOME, beside a bank ECO run (16 minutes on 21d3905 with 7 checks) |
| `make llc_bank-place`, `make llc_slice-place` | synthesis, floorplan and placement of a level, databases under `build/LEVEL/` |
| `make llc_bank-cts`, `make llc_bank-route`, `make llc_bank-final` | clock tree, routing, and fill, extraction and GDS of a level (the slice's GDS holds its banks' streams) |
| `make llc_bank-eco`, `llc_bank-eco-2`, `llc_bank-eco-3` | three rounds of repair on the routed database's extracted parasitics, each routing only its changed nets again; the bank's final stage reads the third round's database |
| `make llc_bank-abstract` | LEF and one Liberty view per corner of the bank, from its final database (`ABSTRACT_SOURCE=3_place` for the placed one) |
| `make signoff-bank`, `make signoff-slice` | the whole sign-off run of a level from its GDS; `SIGNOFF_RECORD=--record` writes its figures to `runs/signoff.csv` |
| `make macro-hold` | worst hold at the bank's SRAM inputs at FF, on the bank's sign-off database and parasitics |
| `make signoff` | both levels from the RTL to GDS and through their B0 ECOs, the command at both levels and revisions (the slice's A0 run without DRC), then the SLVT share, scan shift, flat timing, four-state, hold-buffer and B0 constraint checks; part times in `build/signoff.times`; it has not yet run to its end |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for each level and revision, under `build/handoff/` |
| `make llc_bank-b0`, `make llc_slice-b0` | a level's B0 ECO, route and stream into `build/b0/LEVEL/` |
| `make signoff-bank-b0`, `make signoff-slice-b0` | the B0 sign-off run of a level on its B0 ECO's database |
| `make hold-buffers`, `make b0-constraints`, `make slvt-share SLVT_BUILD=build/b0` | B0 checks that sign-off does not make, each with its bad case |
| `make clock-transition` | every clock-path pin of each level's final database against the constraints' clock-path limit of 75 ps, in both modes at SS, TT and FF, each corner in a session of its own, then the check's bad case; sign-off's electrical group judges clock pins against the design's 100 ps only (`CLOCK_LEVELS=llc_bank` for one level, `CLOCK_BUILD=build/b0` for B0) |
| `make bench` | `signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants` |
| `make model` | the two Murphi models with rumur (Debian package `rumur`), outside CI |
| `make xprop` | four-state Icarus run of the slice RTL from its reset pins: no control output X or Z after they are released (Icarus reads all of the RTL and skips three timing paths in the specify block of a kit cell that the design does not use) |
| `make slvt-share` | SLVT share of each level's cells against 28%, from the final databases (`SLVT_FROM=3_place.odb` for an earlier stage) |
| `make scan-shift` | scan shift through every chain of each level's final netlist in Icarus, the slice with its banks |
| `make netlist NETLIST_DB=build/LEVEL/STAGE.odb` | a level's netlist from the database of an earlier stage, as the final stage writes it, for the two checks above |
| `make flat-timing` | flat timing of the slice with its eight banks in OpenSTA, both modes, SS and FF |
| `make pictures` | the small layout pictures in `doc/images/`, each resized on its own from the stage reports with ImageMagick |

Sign-off is the installed `signoff` command (version 1.6d), which the project
needs; only its `SIGNOFF PASS` counts as signed off. Its electrical group
does not judge clock-path pins against the constraints' clock-path limit
(75 ps, where the design's limit is 100 ps), so `make clock-transition`, the
project's own check, stands in for that limit. The flow needs OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every
generated file and is never committed. Each flow stage reruns when the content
of its inputs changes.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/cases/` | slice testbench, reference model, SRAM simulation models, directed cases |
| `model/` | Murphi models of the messages and of the top's pipeline |
| `constraints/` | SDC by level and mode (`func`, `scan_shift`) |
| `flow/` | Tcl flow: synthesis, stages, and setup, floorplan and clock files per level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | the project's own checks: floorplan and scan targets, reset run, SLVT share, scan shift, flat timing, clock-path transitions |
| `doc/` | specification, interface, integration notes, model findings, design review |
| `runs/` | table of runs and records of the runs that decided something |
