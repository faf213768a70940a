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

The state of the work is the trial netlist. Both levels are synthesized and
placed at full size at 1.111 ns. The bank has stitched scan chains, a clock
tree and a global route (run r05); its detailed route, GDS and whole sign-off
run have no results yet. Nothing is signed off.

## Targets and results

Figures come from the runs named, on the commit given. Runs are described in
`runs/`; SRAM timing rests on the macros' typical-only views and is an
estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass | `make bench`, cbb0bc8 |
| lookups, txdat, rxdat per hundred cycles (workload) | at least 90 each | 92, 93, 92 | `+test=workload`, cbb0bc8 |
| first beat of an uncontended hit | at most 11 cycles | 10 cycles | `+test=latency`, cbb0bc8 |
| mutants caught | 26 of 30, 14 of 20 (control) | 26 of 30, 18 of 20 | `make bench`, cbb0bc8 |
| protocol model check | no error | no error, 7.3 M and 183 k states | `make model`, 6750f0b |
| bank cells, synthesized | at most 72,000 (planned 48,000) | 20,342 | `make llc_bank-synth`, cbb0bc8 |
| top cells, synthesized, without buffers and ties | at most 51,000 (planned 34,000) | 56,279 at 8 entries | r01, 3047f55 |
| bank placed setup WNS / TNS, SS | WNS at least -56 ps | +61.9 ps / 0 | `make llc_bank-place`, cbb0bc8 |
| slice placed setup WNS / TNS, SS | WNS at least -56 ps | -215.0 ps / -323 ns | `make llc_slice-place` (r03b), cbb0bc8 |
| flat utilization | 53% | 51.1% (floorplan database) | floorplan check, cbb0bc8 |
| early sign-off, both levels | PARTIAL, no failure | PARTIAL, no failure | `make early-bank early-slice`, cbb0bc8 |
| bank setup / hold WNS at the global route, worst of SS and FF | at least 0 each | +12.2 ps / -206.0 ps | `make llc_bank-route` (r05), ce2520d |
| bank mutants caught | 26 of 30, 14 of 20 (control) | 11 of 30, 18 of 20 | `signoff run signoff/llc_bank.toml --only ...mutants` (r05), ce2520d |

`MSHR_ENTRIES` is 8, the count in its range of 8 to 16 nearest the planned top
size (run r01).

## Open

- The slice does not meet placed timing at 1.111 ns (WNS -215.0 ps against
  -56 ps, run r03b): feedthrough outputs, bank command registers, writeback
  buffers and miss-status entries. runs/r03 gives the causes: the feedthrough
  registers were placed near the edges, not in the middle of the spine.
- The top is over its planned size: 56,279 logic cells against at most 51,000,
  so sign-off's `size` check fails on the slice. Most of its cells are enable
  multiplexers in front of flip-flops.
- The top's own eight scan chains are not stitched; its placement stage now
  runs the same stitching as the bank's, but the slice has not been placed
  with it. The bank's four chains are stitched (run r05). No scan-shift
  simulation has been run on either level.
- The bank misses hold after its global route (-206.0 ps, run r05). Clock
  branches that cross the macro row reach their flip-flops through detours,
  over 400 ps of skew at SS, and the route stage runs no hold repair.
- The bank's own mutant run catches 11 of 30 mutants (run r05), against 85%.
- Mutant survivors without a better test yet: a SEC-DED double-error flag of
  one beat (`llc_bank_read_path.sv:115`), one syndrome bit of the decoder
  (`llc_secded_decode.sv:34`), one check bit of the encoder
  (`llc_secded_encode.sv:20`), one check-bit macro write bit
  (`llc_sram_check.sv:10`), the fill match of a data beat
  (`llc_mshr.sv:426`) and the reset term of a write-buffer clock gate
  (`llc_bank_write_buffer.sv:82`).
- At 2 of 12 seeds the bench's `+test=victims` run deadlocks because the
  bench holds memory completions until the slice takes a seventeenth request,
  which a 16-entry queue never does. The sign-off seed passes. The bench's
  wait is at fault, not the slice.
- The bench does not catch a missing generation check on memory completions.
- Not yet done: the slice's clock tree, routing, GDS and whole sign-off, flat
  timing, the four-state Icarus run, the scan shift simulation, the B0 ECO.

## Building

| command | what it does |
|---|---|
| `bash .ci/run` (calls `make ci`) | the test command: lock, design, bench and mutants; the bank through placement and its abstract; early sign-off of both levels; the floorplan check and its bad case |
| `make llc_bank-place`, `make llc_slice-place` | synthesis, floorplan and placement of a level, databases under `build/LEVEL/` |
| `make llc_bank-cts`, `make llc_bank-route`, `make llc_bank-final` | clock tree and repair, global and detailed routing, then fill, extraction, final timing and GDS, under `build/llc_bank/` |
| `make llc_bank-abstract` | LEF and one Liberty view per corner of the routed bank (`ABSTRACT_SOURCE=3_place` for the placed one, as CI does) |
| `make signoff-bank` | the whole sign-off of the routed bank, `build/signoff/llc_bank/` |
| `make bench` | `signoff run signoff/llc_slice.toml --only lock,design,bench,mutants` |
| `make model` | the two Murphi models with rumur (Debian package `rumur`), outside CI |
| `make pictures` | the small layout pictures in `doc/images/`, resized from the placement and final reports with ImageMagick |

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
| `scripts/` | the project's floorplan and scan check |
| `doc/` | specification, interface, integration notes, model findings, design review |
| `runs/` | table of runs and records of the runs that decided something |
