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

![placed bank](doc/images/llc_bank_place.png)

The placed bank (run r02b): data macros in mirrored pairs facing their pin
channels, tag and check-bit macros and the logic in the row by the spine edge.

The state of the work: both levels are synthesized and placed at full size at
1.111 ns with stitched scan chains. The bank has a clock tree by region and a
global route, and its detailed route was running when these figures were
written. The slice has its clock trunk, hold repair and a global route
without overflow, and its placement meets setup at SS (run r12b). Nothing is
routed to the end and nothing is signed off. The figures below are from commits `b66b81d` and `aa994bc` as
a row names another.

## Targets and results

Figures come from the runs named. Runs are described in `runs/`; SRAM timing
rests on the macros' typical-only views and is an estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass | `make bench`, aa994bc |
| lookups, txdat, rxdat per hundred cycles (workload) | at least 90 each | 96, 96, 96 | `+test=workload`, aa994bc |
| first beat of an uncontended hit | at most 11 cycles | 11 cycles | `+test=latency`, aa994bc |
| line and branch coverage, all runs | at least 90% each | 99.8%, 99.6% | `make bench`, aa994bc |
| mutants caught, slice draw | 85% of 30, 70% of 20 (control) | 29 of 30, 19 of 20 | `make bench`, aa994bc |
| mutants caught, bank draw through the slice bench | 85% of 30, 70% of 20 (control) | 27 of 30, 18 of 20 | `make bench-bank`, b66b81d |
| protocol model check | no error | no error, 488 k and 318 k states | `make model`, 4142c7c |
| bank cells, synthesized, without buffers and ties | at most 72,000 (planned 48,000) | 19,358 | run r09, 3f53d86 |
| top cells, synthesized, without buffers and ties | at most 51,000 (planned 34,000) | 59,325 at 8 entries | `make llc_slice-synth`, 831732a |
| bank placed setup WNS / TNS, SS | WNS at least -56 ps | +22.1 ps / 0 | runs r08 and r09, 1fe340f and 3f53d86 |
| slice placed setup WNS / TNS, SS, bank outputs timed | WNS at least -56 ps | +4.7 ps / 0 (r12 read -0.5 ps on cf622ea, r11b -87.8 ps on 5111f8e) | run r12b, 9a0c8f0 |
| slice placed setup WNS, SS, bank outputs untimed | | -92.6 ps (r08), -127.3 ps (r08b) | runs r08 and r08b, 1fe340f and 1f5c0ea |
| bank clock, SS, global route | macros about 100 ps ahead | flip-flops 308.8 to 461.7 ps, macros 110.2 ps ahead | run r09, 3f53d86 |
| bank after global route, worst of SS and FF | setup and hold met | setup -10.2 ps, hold -81.9 ps, 1 gcell of overflow | run r09, 3f53d86 |
| bank detailed route | no violation | 225 markers after 15 of 16 passes (run r09, not finished) | run r09, 3f53d86 |
| slice clock skew across the bank edges, SS / FF | | -6.4 to +14.2 ps / +9.7 to +31.1 ps, placement estimates | run r10 |
| slice after clock tree and hold repair, SS / FF | hold met | hold +11.1 / +7.5 ps, setup not repaired | run r10 |
| slice global-route overflow | none | none (layer adjustment 0.10) | run r10 |
| flat utilization | 53% | 51.1% (floorplan database) | floorplan check, cbb0bc8 |
| early sign-off, both levels | PARTIAL, no failure | PARTIAL, no failure | `make early-bank early-slice`, b66b81d |
| control outputs after reset, four-state RTL run | never X or Z | 47 outputs known in all 1,359 cycles | `make xprop`, b66b81d |
| SLVT cells of each level | at most 28% | 0 of 22,794 (bank), 0 of 99,024 (top), placed | `make slvt-share SLVT_FROM=3_place.odb`, c78bdec |

`MSHR_ENTRIES` is 8, the count in its range of 8 to 16 nearest the planned top
size (run r01).

![slice congestion after global route](doc/images/llc_slice_congestion.png)

The slice's routing congestion after its global route (run r10): the middle of
the spine, where the top's logic meets the feedthrough registers, is the most
used part of the die.

## Open

- The slice meets placed timing at SS with the bank's clock-tree views: run
  r12b reads +4.7 ps with no failing endpoint, after the issue decision took
  its inputs from registers and its per-bank outputs from the slots' own bits
  (runs r12 and r12b). No clock tree, routing or hold repair has run on that
  placement. The `func` mode no longer checks setup on `scan_out`, which the
  test controller reads only during shift. The `scan_shift` mode times it.
  The synthesized top of 9a0c8f0 has 60,935 cells without buffers and ties
  (58,009 at cf622ea), since the mapper changed its choices across the
  netlist.
- CI builds the bank's views from its placed database, which leaves the bank
  outputs untimed in the early sign-off of the slice.
- Nothing is routed to the end. The bank's detailed route (run r09) stood at
  197 to 225 markers in its last passes, most of them in front of the tag
  macro's read port, where its 523 pins stand on every M4 track. Neither
  level has a fill, GDS, extracted parasitics, routed views or a whole
  sign-off run yet. The floorplan fix in front of the tag macro was not tried.
- The bank misses hold by 82 ps after its global route (run r09; 206 ps in
  r05). Each clock gate now has a copy for every region that the macros part,
  so no gated branch is detoured, but shift paths between flip-flops behind
  two copies of one gate miss hold, since the chains are stitched by the
  original gates. Hold repair with global-route parasitics gave no result in
  ten minutes and is left out of the route stage. Sign-off's equivalence has
  not run on the gate copies.
- The slice's setup repair after its clock tree made no pass in 25 minutes on
  the bank status path, so the clock stage wrote no database (run r10).
- The top is over its planned size: 59,325 logic cells against at most 51,000,
  so sign-off's `size` check fails on the slice. Storage and its read and
  enable multiplexers dominate; the attempts so far are in run r06.
- The top's eight scan chains and the bank's four are stitched and traced at
  placement (run r10). No scan shift simulation has run on a final netlist,
  and the feedthrough registers moved after stitching have long chain links
  whose shift timing was not checked.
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
- Mutant survivors of the slice's draw at aa994bc, none with an effect that
  the specification constrains: the writeback arbiter's priority mask
  (`llc_rr_arbiter.sv:29`), an order the specification leaves free with no
  bound on the wait; and the kind and sent terms of a miss-status entry's
  data-beat match (`llc_mshr.sv:542`), since every beat of the current
  generation with the entry's index is one that the entry awaits
  (configuration beats carry index 0). The buffer-live term of a writeback
  buffer's response (`llc_wb_buffers.sv:161`), a survivor of the draw at
  5111f8e, was set aside by the tool's rule and redrawn at aa994bc, so no
  test catches it yet.
- The message model runs three requests instead of four to stay within five
  minutes (doc/model.rst).
- Synthesis moves the zero-wire slack of unchanged issue-decision paths by 45
  to 80 ps from one netlist to the next (run r08), since the mapper is given
  no delay target.
- `make scan-shift`, `make flat-timing` and `make slvt-share` fail: they read
  the final netlists, parasitics and databases of both levels' sign-off runs,
  none of which exist yet. The scan shift harness of 3181ddb passed on
  netlists that `make netlist` wrote from the bank's clock-tree database and
  the slice's placement database, every chain of the slice and its banks
  included. Flat timing has run only on placement estimates, so it has not
  judged the design.
- Not yet done: the slice's setup repair after its clock tree, detailed
  routing, GDS, IR drop at the bumps, whole sign-off runs, flat timing, RTL
  freeze, the B0 ECO.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` (calls `make ci`) | the test command: lock, design, bench, coverage and mutants of both draws; the bank through placement and its abstract; early sign-off of both levels; the floorplan check and the four-state reset run, each with its bad case; 24 minutes on a clean clone of b66b81d here, ending `ci: 7 passed, 0 failed` |
| `make llc_bank-place`, `make llc_slice-place` | synthesis, floorplan and placement of a level, databases under `build/LEVEL/` |
| `make llc_bank-cts`, `make llc_bank-route`, `make llc_bank-final` | clock tree, routing, and fill, extraction and GDS of a level |
| `make llc_bank-abstract` | LEF and one Liberty view per corner of the bank, from its final database (`ABSTRACT_SOURCE=3_place` for the placed one) |
| `make signoff-bank`, `make signoff-slice` | the whole sign-off run of a level from its GDS |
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
