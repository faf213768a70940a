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
1.111 ns, and both have stitched scan chains, a clock tree and a global
route. Nothing is routed to the end and nothing is signed off.

## Targets and results

Figures come from the runs named, on the commit given. Runs are described in
`runs/`; SRAM timing rests on the macros' typical-only views and is an
estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass | `make bench`, 5111f8e |
| lookups, txdat, rxdat per hundred cycles (workload) | at least 90 each | 96, 96, 96 | `+test=workload`, 5111f8e |
| first beat of an uncontended hit | at most 11 cycles | 11 cycles | `+test=latency`, 5111f8e |
| line and branch coverage, all runs | at least 90% each | 99.8%, 99.6% | `make bench`, 5111f8e |
| mutants caught, slice draw | 85% of 30, 70% of 20 (control) | 28 of 30, 19 of 20 | `make bench`, 5111f8e |
| mutants caught, bank draw through the slice bench | 85% of 30, 70% of 20 (control) | 27 of 30, 18 of 20 | `signoff run signoff/llc_bank.toml --only lock,design,bench,mutants`, 67dfdfe |
| protocol model check | no error | no error, 488 k and 318 k states | `make model`, 4142c7c |
| bank cells, synthesized, without buffers and ties | at most 72,000 (planned 48,000) | 19,504 | `make llc_bank-synth`, 831732a |
| top cells, synthesized, without buffers and ties | at most 51,000 (planned 34,000) | 59,325 at 8 entries | `make llc_slice-synth`, 831732a |
| bank placed setup WNS / TNS, SS | WNS at least -56 ps | +78.5 ps / 0 | run r07, 831732a |
| slice placed setup WNS / TNS, SS | WNS at least -56 ps | -87.8 ps / -4.2 ns, with the bank's clock-tree views (r11 read -76.2 ps on 5934ce1, r10 -405.0 ps on the bank status path) | run r11b, 5111f8e |
| slice clock skew across the bank edges, SS / FF | no target | -6.4 to +14.2 ps / +9.7 to +31.1 ps, placement estimates | run r10, cd8134e |
| slice global-route overflow | none | none (layer adjustment 0.10), clock-tree database before timing repair | run r10, cd8134e |
| bank after global route, worst of SS and FF | setup and hold met | setup +12.2 ps, hold -206.0 ps | run r05, ce2520d |
| flat utilization | 53% | 51.1% (floorplan database) | floorplan check, cbb0bc8 |
| early sign-off, both levels | PARTIAL, no failure | PARTIAL, no failure | `make early-bank early-slice`, cbb0bc8 |
| control outputs after reset, four-state RTL run | never X or Z | 47 outputs known in all 1,359 cycles | `make xprop`, 7cb16a6 |
| SLVT cells of each level | at most 28% | 0 of 22,794 (bank), 0 of 99,024 (top), placed | `make slvt-share SLVT_FROM=3_place.odb`, c78bdec |

`MSHR_ENTRIES` is 8, the count in its range of 8 to 16 nearest the planned top
size (run r01).

## Open

- The merged slice misses placed timing. With bank views that time the
  bank-to-top paths, run r10 read -405.0 ps on the bank status path, and run
  r11, with that status registered at the top, read -76.2 ps on the txdat
  slot's requester select. With that select a stage later, run r11b reads
  -87.8 ps on the issue decision, and a bank's `scan_out` to the south edge
  sits at -55.0 ps.
- Nothing is routed to the end. The bank's detailed route of run r05 had not
  finished, so neither level has a fill, GDS, extracted parasitics, routed
  views or a whole sign-off run.
- The bank misses hold by 206 ps after its global route (run r05): clock
  branches that cross the macro row were routed round it, and hold repair was
  left out of the route stage. The tree has to keep gated branches off the
  macro row.
- The top is over its planned size: 59,325 logic cells against at most 51,000,
  so sign-off's `size` check fails on the slice. Storage and its read and
  enable multiplexers dominate; the attempts so far are in run r06.
- The top's eight scan chains and the bank's four are stitched and traced at
  placement (run r10). No scan shift simulation has run on a final netlist.
- The bank's own mutant draw (`signoff/llc_bank.toml`, bank modules only) runs
  through the slice bench's twelve runs, in CI. Three of its
  survivors change only the bank's `rd_` and `sts_` outputs in cycles without
  `rd_valid` or `sts_valid`, or the tag macro's pins during reset, none of
  which the interface defines or the slice ports show. A fourth loads beat 0 of
  a line write into the beat 1 slot as well, where beat 1 overwrites it in the
  next cycle. The fifth reloads the beat 0 slot of write-buffer line 0 from the
  idle write-data register (`llc_bank_write_buffer.sv:78`). It corrupts a line
  only if that line still waits in the FIFO when the next line has arrived,
  which no run reached and which is not shown to be impossible.
- The bank's outputs are checked only through the slice ports, because the
  sign-off's design check rejects a bench that binds a monitor into the bank.
- Mutant survivors of the slice's draw, none with an effect that the
  specification constrains: the buffer-live term of a writeback buffer's
  response (`llc_wb_buffers.sv:161`), since a free buffer's grant and
  completion flags already hold what a stray response would set; the
  writeback arbiter's priority mask (`llc_rr_arbiter.sv:29`), an order the
  specification leaves free with no bound on the wait; and the kind and sent
  terms of a miss-status entry's data-beat match (`llc_mshr.sv:516`), since
  every beat of the current generation with the entry's index is one that
  the entry awaits (configuration beats carry index 0).
- The message model runs three requests instead of four to stay within five
  minutes (doc/model.rst).
- `make scan-shift`, `make flat-timing` and `make slvt-share` fail: they read
  the final netlists, parasitics and databases of both levels' sign-off runs,
  none of which exist yet. The scan shift harness has passed only on a trial
  stitch of the placed netlists, and flat timing has run only on placement
  estimates, so neither has judged the design.
- Not yet done: the slice's timing repair after its clock tree, detailed
  routing, GDS, IR drop at the bumps, whole sign-off runs, flat timing, RTL
  freeze, the B0 ECO.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` (calls `make ci`) | the test command: lock, design, bench, coverage and mutants; the bank through placement and its abstract; early sign-off of both levels; the floorplan check and the four-state reset run, each with its bad case; 27 minutes on a clean clone of 8dfa001 here, ending `ci: 7 passed, 0 failed` |
| `make llc_bank-place`, `make llc_slice-place` | synthesis, floorplan and placement of a level, databases under `build/LEVEL/` |
| `make llc_bank-cts`, `make llc_bank-route`, `make llc_bank-final` | clock tree, routing, and fill, extraction and GDS of a level |
| `make llc_bank-abstract` | LEF and one Liberty view per corner of the bank, from its final database (`ABSTRACT_SOURCE=3_place` for the placed one) |
| `make signoff-bank` | the whole sign-off run of the bank |
| `make bench` | `signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants` |
| `make model` | the two Murphi models with rumur (Debian package `rumur`), outside CI |
| `make xprop` | four-state Icarus run of the slice RTL from its reset pins: no control output X or Z after they are released (Icarus reads all of the RTL and skips three timing paths in the specify block of a kit cell that the design does not use) |
| `make slvt-share` | SLVT share of each level's cells against 28%, from the final databases (`SLVT_FROM=3_place.odb` for an earlier stage) |
| `make scan-shift` | scan shift through every chain of each level's final netlist in Icarus, the slice with its banks |
| `make flat-timing` | flat timing of the slice with its eight banks in OpenSTA, both modes, SS and FF |
| `make pictures` | the small layout pictures in `doc/images/`, resized from the placement reports with ImageMagick |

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
