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

The slice after the first pass of its detailed route (run r17): eight banks
in two rows about the spine, the top's logic in the spine, the mesh pins and
their buffers on the north edge above the middle channel, the clock, reset
and scan pins on the south edge below it, and the feedthrough pins on the
west and east edges.

The state of the work: both levels are synthesized at full size at 1.111 ns
with stitched scan chains. The bank is routed to GDS with a whole sign-off
run (run r15: 14 router markers, setup and hold each missed by about 1 ps on
one endpoint, slow clock pins in write-buffer line 0 and slow write data at
the data macros). Run r18 fixed the bank's clock pins and most transitions in
the clock and route stages, but its ECO stage routed the bank again and left
more markers and hold misses, and its sign-off run lost seven groups to a
naming fault that is fixed but not yet routed again. The slice is routed on
r15's views through global route without overflow (run r17), but the
detailed router's first pass left 167,520 markers in the spine's centre, so
the slice's route is a first, dirty pass. It is filled, extracted (setup
-357.4 ps at SS, hold -118.6 ps at FF in the flow's own timing) and streamed
out with its banks, and its whole sign-off run has not finished yet. RTL
freeze is not declared. The figures below come from the commits that each
row names, all of them reachable from the commit of this README.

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
| mutants caught, bank draw through the slice bench | 85% of 30, 70% of 20 (control) | 27 of 30, 18 of 20 | `make bench-bank`, cda4839 |
| protocol model check | no error | no error, 488 k and 318 k states | `make model`, 4142c7c |
| bank cells, synthesized, without buffers and ties | at most 72,000 (planned 48,000) | 19,358 | run r15, f07f4e1 |
| top cells, synthesized, without buffers and ties | at most 51,000 (planned 34,000) | 60,935 at 8 entries (fails) | run r12b, 9a0c8f0 |
| bank placed setup WNS / TNS, SS | WNS at least -56 ps | +55.4 ps / 0, hold +18.8 ps | runs r13d and r13e, flow of f07f4e1 |
| slice placed setup WNS / TNS, SS, bank outputs timed | WNS at least -56 ps | +4.7 ps / 0 (r12 -0.5 ps, r11b -87.8 ps, r10 -405.0 ps) | run r12b, 9a0c8f0 |
| slice after its clock tree, SS | | setup -58.1 ps / -4.9 ns, hold +8.8 ps, bank edge skew +0.8 to +13.2 ps (FF -5.7 to +7.6 ps), placement parasitics | run r16, RTL of 9a0c8f0 |
| slice after its clock tree on the routed bank's views, SS | | setup -84.4 ps / -4.1 ns, hold +8.8 ps with 5,298 hold buffers, bank edge skew -12.6 to +11.2 ps (FF +2.4 to +30.3 ps), placement parasitics | run r17, b733b92 |
| slice global route | no overflow | none (r14: 2,443 gcells), setup -203.4 ps at SS, hold -61.7 ps at FF on 606 endpoints, global-route parasitics | run r17, b733b92 |
| slice detailed route | no violation | 167,520 markers after the first pass only, 97% of those listed in the spine's centre | run r17, b733b92 |
| slice flat timing, both levels' sign-off netlists and parasitics | setup and hold met | `func` SS: setup -357.4 ps / -100.0 ns, hold -103.9 ps / -8.4 ns; `func` FF: setup +104.0 ps, hold -88.1 ps / -26.9 ns; `scan_shift`: setup met, hold -114.1 ps at SS and -87.8 ps at FF | `make flat-timing`, runs r17 and r15 |
| slice final timing, flow's extraction | setup and hold met | setup -357.4 ps / -85.6 ns at SS, hold -118.6 ps / -47.6 ns at FF; bank clock pins 80 to 119 ps early at SS | run r17, b733b92 |
| bank clock, SS, final | macros about 100 ps ahead | flip-flops 276.7 to 376.9 ps, macros 108.1 ps ahead (62.5 ps at FF) | run r19, 04bb77b |
| bank final timing, sign-off | setup and hold met | setup -7.4 ps at SS (2 endpoints, tag macro to check-bit macro), hold -1.7 ps at FF (1 scan shift endpoint); r15: -1.1 and -0.9 ps | run r19, 04bb77b |
| bank hold at the macro inputs, FF (DR-14) | met, 10 ps uncertainty in B0 | +30.2 ps over 1,527 pins, an estimate (r15: +20.6 ps) | `make macro-hold`, run r19 |
| bank route | no violation | 10 router markers, 8 of them at one data macro corner; LVS 1 short; DRC 0 in the 54 of 270 windows drawn | run r19, 04bb77b |
| bank clock and port checks, sign-off | clock pins 60 ps at TT, port skew 55.6 ps | clock pins 63.9 ps at TT on 9 of 4,752 (command FIFO tag registers); port skew 50.6 ps, met | run r19, 04bb77b |
| bank transitions, sign-off | 100 ps | 52 pins over at SS, worst 159.7 ps at a placement buffer's input (r15: 293, worst 238 ps) | run r19, 04bb77b |
| bank static IR drop, power | | IR drop 0.46% (3.2 mV) with ideal supplies at the M5 pins; power 73.5 mW (67.1 mW in the macros), estimates | run r19, 04bb77b |
| bank sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 23 groups passed; open: routing, lvs, slack, clocks, electrical (each in `signoff/pending` with its figure) | run r19, 04bb77b |
| slice sign-off verdict | SIGNOFF PASS | not finished: lock, design, bench, equiv, coverage, mutants and rtl passed; size open (60,935 cells); structure failed on three constant stxn bits (allowed since 806195e); gatesim failed on a bank check armed before reset, which passes 24 of 24 since 5c65642; lvs failed on 3,830 shorts of the first-pass route, VDD to VSS among them; DRC, timing, clock and electrical groups still running | run r17, b733b92 |
| flat utilization | 53% | 54.2%: top cells 15,271 um2, bank cells 8 x 4,307 um2, macros 8 x 14,196 um2 over a core of 301,460 um2 (floorplan database: 51.1%) | floorplan check on the final databases of runs r17 and r15; cbb0bc8 |
| early sign-off, both levels | PARTIAL, no failure | PARTIAL, no failure | `make early-bank early-slice`, CI rehearsal on cda4839 |
| control outputs after reset, four-state RTL run | never X or Z | 47 outputs known in all 1,359 cycles | `make xprop`, cda4839 |
| SLVT cells of each level | at most 28% | 0 of 26,733 (bank, final, run r15); 0 of 106,571 (slice, final, run r17) | `make slvt-share`, runs r15 and r17 |
| scan shift through every chain | every chain shifts | bank: 4 chains of 1,188 on its final netlist (run r15); slice with its banks: 40 chains, 1,874 shift cycles, on the final netlists of runs r17 and r15 (307 s) | `make scan-shift`, runs r15 and r17 |

`MSHR_ENTRIES` is 8, the count in its range of 8 to 16 nearest the planned top
size (run r01).

![routed bank](doc/images/llc_bank_route.png)

The routed bank (run r15): data macros in mirrored pairs facing their pin
channels, tag and check-bit macros and the logic in the row by the spine edge,
the pins on the south (spine) edge.

![slice congestion after global route](runs/r17_slice_congestion.png)

The slice's routing congestion after its global route of run r17 (red is
full): no gcell is over, but the spine's centre and the middle channel use
every horizontal track, and the detailed router's first pass left its
markers there.

## Open

- The slice's route (run r17) is a first pass of the detailed router only,
  with 167,520 markers in the spine's centre, where the global route used
  every horizontal track. The centre needs fewer wires or more room (a
  taller spine, the top's logic spread along it, or fewer long buses through
  the middle) before a route can converge; more passes of the router on the
  same placement will not clear it. The slice's fill and GDS are done; its
  whole sign-off run has not finished.
- On the slice's extracted wires the clock trunk is faster than the M5 wire
  that the clock stage estimated it with, so the banks' clock pins arrive 80
  to 119 ps early against the top's registers at SS (run r17). The trunk
  needs balancing against the layers it is routed on.
- The slice's global-route figures: setup -203.4 ps at SS and hold -61.7 ps
  at FF on 606 endpoints (212 of them scan inputs), with repair on placement
  parasitics ahead of the global route, since repair on global-route
  parasitics did not get through `repair_design` at the slice.
- The slice misses setup by 84.4 ps after its clock tree (run r17; r16 on
  the bank's clock-tree views: 58.1 ps), where setup repair was bounded at
  100 moves. Each move updates about 111,000
  timing tags at the slice, a few seconds each, so unbounded repair did not
  finish in 45 minutes (runs r10 and r14).
- The slice's `func` mode has no setup check on `scan_out`, because the test
  controller reads it only while it shifts; the `scan_shift` mode times it.
  The reason is the interface's, with no proof or testbench assertion behind
  it. The `scan_in` paths to the far banks are still timed in `func` mode
  and were among the worst after the clock tree of run r14.
- The bank (run r15) misses sign-off on: 14 router markers, all where wires
  meet data macro edges (M2 to M4 spacing, 2 shorts); setup -1.1 ps from the
  tag macro's `rd_out` to the check-bit macro's address; hold -0.9 ps on one
  write-buffer path at FF; the clock pins of write-buffer line 0 at 200 ps
  (60 ps at TT) and one port register 80.2 ps late; 293 pins over the 100 ps
  transition at SS, worst at the data macros' write data; LVS shorts as
  above. The slice of run r17 is built on this bank's views and GDS.
- Run r18 (bank, flow of 47fc572) split the row-channel registers' clock gate
  copies at the tag macro, which brought the clock pins to 60.05 ps at TT
  (2 pins) and port skew to 66.8 ps, and repaired transitions 20% under the
  limit (49 pins over, worst 189.6 ps). Its ECO stage then routed the bank
  again whole and ended at 39 router markers, 8 LVS shorts and 3 deck
  markers at one data macro corner crowded with detour buffers, and hold
  -16.7 ps at SS on 102 endpoints behind one late gate copy. The final stage
  reads the route stage's database again, and the ECO stage runs only as
  `make llc_bank-eco`. Two buffers named like their nets stopped seven
  sign-off groups of r18 (gatesim, equiv, rtl, structure, crossings, power,
  IR); they are renamed in b616759, which has not been routed again.
- Run r09b, the bank routed before its chains were restitched by clock gate
  copy, is kept as the record of the hold and tag-corner misses that r15
  removed (hold -54.8 ps at FF, 190 router markers).
- The top is over its planned size: 60,935 logic cells at 9a0c8f0 against
  at most 51,000, so sign-off's `size` check fails on the slice. Storage and
  its read and enable multiplexers dominate; the attempts so far are in run
  r06.
- CI builds the bank's views from its placed database, which leaves the bank
  outputs untimed in the early sign-off of the slice.
- `make signoff` has never run to its end. The slice's whole sign-off run
  (run r17) was still drawing its DRC windows at the time of this README,
  about 80 of them an hour, and its LVS, timing, clock and electrical groups
  had not reported.
- The bank's own mutant draw leaves three survivors that change the bank's
  `rd_` and `sts_` outputs only in cycles without `rd_valid` or `sts_valid`, or
  the tag macro's pins during reset, none of which the interface defines or
  the slice ports show. The fourth reloads the beat 0 slot of write-buffer
  line 0 from the idle write-data register (`llc_bank_write_buffer.sv:78`). It
  corrupts a line only if that line still waits in the FIFO when the next
  line has arrived, which no run reached and which is not shown to be
  impossible.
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
  5111f8e, was set aside by the tool's rule and redrawn since, so no test
  catches it yet.
- `tests/cases/victim_retire_release.case` checks the exact cycle of a memory
  read, so a change to the release timing or the bench's delays moves it.
- The message model runs three requests instead of four to stay within five
  minutes (doc/model.rst).
- Synthesis moves the zero-wire slack of unchanged paths by 45 to 80 ps from
  one netlist to the next (runs r08 and r12), since the mapper is given no
  delay target.
- Not yet done: a converged route of the slice, the end of its sign-off run,
  IR drop at the bumps, RTL freeze and its outline, the B0 ECO.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` (calls `make ci`) | the test command: lock, design, bench, coverage and mutants of both draws; the bank through placement and its abstract; early sign-off of both levels; the floorplan check and the four-state reset run, each with its bad case; 25 minutes on a clean clone of 5c65642 here, beside the slice's sign-off run, ending `ci: 7 passed, 0 failed` |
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
