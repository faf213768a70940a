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

The state of the work: both levels are synthesized at full size at 1.111 ns
with stitched scan chains, and were built again from an empty build folder
(runs r19 and r20, with the flows of 04bb77b and f7f7749). The bank is
routed to GDS, and its whole sign-off run ends SIGNOFF OPEN (run r19): 23
groups pass, and what stays open is listed in `signoff/pending` with its
figure (10 router markers and 1 short at one data macro corner, setup -7.4
ps and hold -1.7 ps on three endpoints, 9 clock pins at 63.9 ps against 60
ps at TT, 52 pins over the 100 ps transition). The slice of run r20 is
routed to GDS on the detailed router's first pass only, with 133,722 markers
in the spine's centre, and its whole sign-off run reported on every group
and ended SIGNOFF FAIL; each of its misses now stands in `signoff/pending`
with its figure (size, routing, LVS shorts, DRC, electrical, slack, clocks,
IR drop at the bumps, and the bank LEF that r20 was placed on). Run r21
spread the top's logic for the detailed router's capacity, and at equal
points of the router's first pass it left about a third of r20's markers
(30,604 against 100,841 at 80%; runs/r21_slice_routability.rst), but its
global route overflowed and the slice still does not route. RTL freeze is
declared at 5c65642 (below). The figures come from the commits and runs that
each row names, all of them reachable from the commit of this README.

## Targets and results

Figures come from the runs named. Runs are described in `runs/`; SRAM timing
and power rest on the macros' typical-only views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass | `make bench`, aa994bc; CI rehearsal on cda4839 |
| lookups, txdat, rxdat per hundred cycles (workload) | at least 90 each | 96, 96, 96 | `+test=workload`, cda4839 |
| first beat of an uncontended hit | at most 11 cycles | 11 cycles | `+test=latency`, cda4839 |
| line and branch coverage, all runs | at least 90% each | 99.8%, 99.6% | `make bench`, aa994bc |
| mutants caught, slice draw | 85% of 30, 70% of 20 (control) | 29 of 30, 19 of 20 | `make bench`, cda4839 |
| mutants caught, bank draw through the slice bench | 85% of 30, 70% of 20 (control) | 28 of 30, 18 of 20 | mutants run of the bank draw, f8bc17a |
| protocol model check | no error | no error, 488 k and 318 k states | `make model`, 4142c7c |
| bank cells, synthesized, without buffers and ties | at most 72,000 (planned 48,000) | 19,358 | run r15, f07f4e1 |
| top cells, synthesized, without buffers and ties | at most 51,000 (planned 34,000) | 60,935 at 8 entries (fails) | run r12b, 9a0c8f0 |
| bank placed setup WNS / TNS, SS | WNS at least -56 ps | +55.4 ps / 0, hold +18.8 ps | runs r13d and r13e, flow of f07f4e1 |
| slice placed setup WNS / TNS, SS, bank outputs timed | WNS at least -56 ps | +3.7 ps / 0, hold +15.7 ps, on the spine of 122.6 um, placed for routability (r12b: +4.7 ps, r11b -87.8 ps, r10 -405.0 ps) | run r20, f7f7749 |
| slice after its clock tree, SS | | setup -58.1 ps / -4.9 ns, hold +8.8 ps, bank edge skew +0.8 to +13.2 ps (FF -5.7 to +7.6 ps), placement parasitics | run r16, RTL of 9a0c8f0 |
| slice after its clock tree on the routed bank's views, SS | | setup -43.9 ps / -5.7 ns, hold +9.8 ps with 3,020 hold buffers, bank edge skew +1.8 to +12.7 ps (FF +18.4 to +23.7 ps), placement parasitics (r17: -84.4 ps, 5,298 hold buffers) | run r20, f7f7749 |
| slice global route | no overflow | none (r14: 2,443 gcells), setup -250.8 ps at SS, hold -56.0 ps at FF on 489 endpoints, global-route parasitics; the spine's centre full on every layer up to M4 | run r20, f7f7749 |
| slice detailed route | no violation | 133,722 markers after the first pass only (r17: 167,520), 96% of those listed in the spine's centre | run r20, f7f7749 |
| slice spread for the router's capacity | | placed setup -2.3 ps, hold +16.5 ps; clock stage setup -65.0 ps, hold +23.6 ps; global route at adjustments of 0.5 (M2) to 0.1 (M5 to M7): overflow 1,428, setup -617.9 ps and hold -311.4 ps at SS with the top's clock nets detoured; detailed router's first pass 30,604 markers at 80% of the pass, against r20's 100,841 at the same point (133,722 at its end) | run r21, flow of 061e6b9 |
| slice static IR drop at the bumps | at most 2% | VDD 7.34% (51.4 mV at bank 0's supply pins), VSS 31.1% (217 mV in one row at the spine's north edge) | sign-off run of r20 |
| slice flat timing, both levels' sign-off netlists and parasitics | setup and hold met | `func` SS: setup -242.1 ps / -66.8 ns, hold -38.9 ps / -2.4 ns, ports referred to the top's registers (r17, referred to all registers: setup -357.4 ps, hold -103.9 ps); `func` FF: setup +154.1 ps, hold -57.4 ps / -15.0 ns, from a miss-status line buffer to the crossbar's write data as in the flow's own timing (r17: -88.1 ps); `scan_shift`: setup met, hold -38.9 ps at SS and -44.7 ps at FF, and fails since 34,600 of 51,042 registers get no clock arrival behind clock gates whose SE pin the mode holds at 1 | `make flat-timing`, runs r20 and r19, runs/r20_flat_bank_edge.rst |
| slice final timing, flow's extraction | setup and hold met | setup -242.1 ps / -66.2 ns at SS, hold -57.4 ps / -12.2 ns; bank clock pins 13.8 to 43.0 ps early at SS, -21.4 to +18.3 ps at FF against the view's 330.0 ps of insertion (r17: 80 to 119 ps early at SS); against the mean latency of the banks' flip-flops, their registers are 69 to 99 ps early at SS | run r20, f7f7749; runs/r20_flat_bank_edge.rst |
| bank clock, SS, final | macros about 100 ps ahead | flip-flops 276.7 to 376.9 ps, macros 108.1 ps ahead (62.5 ps at FF) | run r19, 04bb77b |
| bank final timing, sign-off | setup and hold met | setup -7.4 ps at SS (2 endpoints, tag macro to check-bit macro), hold -1.7 ps at FF (1 scan shift endpoint); r15: -1.1 and -0.9 ps | run r19, 04bb77b |
| bank hold at the macro inputs, FF (DR-14) | met, 10 ps uncertainty in B0 | +30.2 ps over 1,527 pins, an estimate (r15: +20.6 ps) | `make macro-hold`, run r19 |
| bank route | no violation | 10 router markers, 8 of them at one data macro corner; LVS 1 short; DRC 0 in the 54 of 270 windows drawn | run r19, 04bb77b |
| bank clock and port checks, sign-off | clock pins 60 ps at TT, port skew 55.6 ps | clock pins 63.9 ps at TT on 9 of 4,752 (command FIFO tag registers); port skew 50.6 ps, met | run r19, 04bb77b |
| bank transitions, sign-off | 100 ps | 52 pins over at SS, worst 159.7 ps at a placement buffer's input (r15: 293, worst 238 ps) | run r19, 04bb77b |
| bank static IR drop, power | | IR drop 0.46% (3.2 mV) with ideal supplies at the M5 pins; power 73.5 mW (67.1 mW in the macros), estimates | run r19, 04bb77b |
| bank sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 23 groups passed; open: routing, lvs, slack, clocks, electrical (each in `signoff/pending` with its figure) | run r19, 04bb77b |
| slice sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL after 5.4 hours, 19 groups passed; failed: macros, ir, clocks, which had no pending row then and have one now; open: size, routing, drc, lvs, slack, electrical, and levels for the bank's OPEN (each in `signoff/pending` with its figure); power 643.1 mW, an estimate | run r20, f7f7749 |
| flat utilization | 53% | 53.1%: top cells 15,547 um2, bank cells 8 x 4,334 um2, macros 8 x 14,196 um2 over a core of 308,190 um2 (cells with taps, without fill) | floorplan check on the final databases of runs r20 and r19; f7f7749 |
| early sign-off, both levels | PARTIAL, no failure | PARTIAL, no failure | `make early-bank early-slice`, CI rehearsal on cda4839 |
| control outputs after reset, four-state RTL run | never X or Z | 47 outputs known in all 1,359 cycles | `make xprop`, cda4839 |
| SLVT cells of each level | at most 28% | 0 of 26,820 (bank, final, run r19); 0 of 108,476 (slice, final, run r20) | `make slvt-share`, runs r19 and r20 |
| scan shift through every chain | every chain shifts | bank: 4 chains of 1,188 on its final netlist; slice with its banks: 40 chains, 1,874 shift cycles (328 s), on the sign-off netlists of runs r20 and r19 | `make scan-shift`, runs r19 and r20 |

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

## Open

- The slice does not route. Run r20's route is a first pass of the detailed
  router only, with 133,722 markers, nearly all in the spine's centre, where
  its global route (at adjustment 0.0, every track usable) had put almost
  every wire on M2 to M4 and reported no overflow. Run r21 spread the mesh
  and feedthrough pins and placed and routed globally against the capacity
  that pin access leaves (adjustments of 0.5 on M2 to 0.1 on M5 to M7). Its
  global route overflowed (1,428 over the middle 320 um of the spine, every
  layer) and detoured the top's clock nets, so its timing is not meaningful,
  but at 80% of the router's first pass it had left 30,604 markers where r20
  had left 100,841. The centre still needs the top's logic spread over more
  of the spine's width than the routability loop gives, or fewer wires (the
  top is 60,935 cells against 34,000 planned), and the clock tree's nets
  need priority in the global route (runs/r21_slice_routability.rst). The
  committed slice flow carries r21's pin steps and adjustments, and the
  bank's insertion from the mean flip-flop latency (its clock stage r21b,
  not routed).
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
  against 2%. The causes have not been analysed yet.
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
- The slice's `func` mode has no setup check on `scan_out`, because the test
  controller reads it only while it shifts; the `scan_shift` mode times it.
  The reason is the interface's, with no proof or testbench assertion behind
  it. The `scan_in` paths to the far banks are still timed in `func` mode
  and were the worst after the clock tree of run r20.
- The bank (run r19) misses sign-off on: 10 router markers, 8 of them at the
  south-east corner of data macro `g_half[0].g_column[3]`, where the detour
  buffers crowd the macro's pin edge (r18 put its 39 markers at the same
  corner), and 1 LVS short there; setup -7.4 ps at SS from the tag macro's
  `rd_out` to the check-bit macro's `ce_in` (2 endpoints; r15: -1.1 ps);
  hold -1.7 ps at FF on one scan shift path; 9 clock pins of the command
  FIFO at 63.9 ps at TT against 60 ps; 52 pins over the 100 ps transition
  at SS, worst 159.7 ps. The bank's ECO stage (run r18) routed the bank
  again whole and made the corner worse, so the final stage reads the route
  stage's database and the ECO stage runs only as `make llc_bank-eco`; no
  ECO of the routed bank has been made since.
- Run r09b, the bank routed before its chains were restitched by clock gate
  copy, is kept as the record of the hold and tag-corner misses that r15
  removed (hold -54.8 ps at FF, 190 router markers).
- The top is over its planned size: 60,935 logic cells at 9a0c8f0 against
  at most 51,000, so sign-off's `size` check fails on the slice. Storage and
  its read and enable multiplexers dominate; the attempts so far are in run
  r06.
- CI builds the bank's views from its placed database, which leaves the bank
  outputs untimed in the early sign-off of the slice.
- `make signoff` has never run to its end in one go, which takes longer
  than a session here. Its parts ran in runs r19 and r20: the bank from the
  RTL to its views in 56 minutes and its sign-off run in about 30, the
  slice to its first-pass route in about 3 hours at 8 and 12 threads, and
  the slice's sign-off run in 5.4 hours at 11 jobs beside other runs,
  about 9 hours in all. The committed slice flow asks the router for up to
  16 passes, which do not end on this placement; r20 and r21 ran its first
  pass alone (`ROUTE_ITERATIONS=0`).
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
- Mutant survivors of the slice's draw at cda4839, none with an effect that
  the specification constrains: the writeback arbiter's priority mask
  (`llc_rr_arbiter.sv:29`), an order the specification leaves free with no
  bound on the wait; and the kind and sent terms of a miss-status entry's
  data-beat match (`llc_mshr.sv:542`), since every beat of the current
  generation with the entry's index is one that the entry awaits
  (configuration beats carry index 0). The buffer-live term of a writeback
  buffer's response (`llc_wb_buffers.sv:161`), a survivor of the draw at
  5111f8e that the tool has set aside since, changes no register, so no test
  can catch it. The response feeds only the buffer's grant, which needs the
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
- Not yet done: a converged route of the slice, IR drop within 2% at the
  bumps, the B0 ECO.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` (calls `make ci`) | the test command: lock, design, bench, coverage and mutants of both draws; the bank through placement and its abstract; early sign-off of both levels; the floorplan check and the four-state reset run, each with its bad case; 27 minutes on a clean clone of fe52300 here with an empty HOME, beside a bank ECO run, ending `ci: 7 passed, 0 failed` |
| `make llc_bank-place`, `make llc_slice-place` | synthesis, floorplan and placement of a level, databases under `build/LEVEL/` |
| `make llc_bank-cts`, `make llc_bank-route`, `make llc_bank-final` | clock tree, routing, and fill, extraction and GDS of a level (the slice's GDS holds its banks' streams) |
| `make llc_bank-eco` | repair on the routed database's extracted parasitics, with the level routed again; outside the chain to the final stage since run r18 |
| `make llc_bank-abstract` | LEF and one Liberty view per corner of the bank, from its final database (`ABSTRACT_SOURCE=3_place` for the placed one) |
| `make signoff-bank`, `make signoff-slice` | the whole sign-off run of a level from its GDS; `SIGNOFF_RECORD=--record` writes its figures to `runs/signoff.csv` |
| `make macro-hold` | worst hold at the bank's SRAM inputs at FF, on the bank's sign-off database and parasitics |
| `make signoff` | both levels from the RTL to GDS, the command at both levels, then the SLVT share, scan shift, flat timing and four-state runs; it has not yet run to its end |
| `make bench` | `signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants` |
| `make model` | the two Murphi models with rumur (Debian package `rumur`), outside CI |
| `make xprop` | four-state Icarus run of the slice RTL from its reset pins: no control output X or Z after they are released (Icarus reads all of the RTL and skips three timing paths in the specify block of a kit cell that the design does not use) |
| `make slvt-share` | SLVT share of each level's cells against 28%, from the final databases (`SLVT_FROM=3_place.odb` for an earlier stage) |
| `make scan-shift` | scan shift through every chain of each level's final netlist in Icarus, the slice with its banks |
| `make netlist NETLIST_DB=build/LEVEL/STAGE.odb` | a level's netlist from the database of an earlier stage, as the final stage writes it, for the two checks above |
| `make flat-timing` | flat timing of the slice with its eight banks in OpenSTA, both modes, SS and FF |
| `make pictures` | the small layout pictures in `doc/images/`, each resized on its own from the stage reports with ImageMagick |

Sign-off is the installed `signoff` command (version 1.6d), which the project
needs; only its `SIGNOFF PASS` counts as signed off. The flow needs OpenROAD,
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
| `scripts/` | the project's own checks: floorplan and scan targets, reset run, SLVT share, scan shift, flat timing |
| `doc/` | specification, interface, integration notes, model findings, design review |
| `runs/` | table of runs and records of the runs that decided something |
