Bank clock tree and route at 1.111 ns
=====================================

The bank was taken from the RTL of commit ``5d048ac`` through synthesis,
floorplan with port buffers, placement with scan stitching, clock tree with
timing repair at SS and FF, and global and detailed routing on M2 to M5, with
``make llc_bank-route`` and the flow of commit ``ce2520d``. OpenROAD ran with
8 threads on a shared machine. The detailed router had not finished when this
record was written, so the fill, extraction, stream-out and the whole
sign-off run (``make signoff-bank``) have no results here.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis
     - 35
     -
     -
     - 20,342 cells, 4,743 flip-flops
   * - floorplan
     - 20
     -
     -
     - 627 port buffers
   * - placement
     - 220
     - +65.8
     - +19.3
     - SS, ideal clocks; four chains stitched, 240 detour buffers
   * - clock tree and repair
     - 192
     - +73.2
     - -44.8
     - placement estimates; 1,841 hold buffers, 134 detour buffers
   * - global route and setup repair
     - about 870
     - +12.2
     - -206.0
     - global-route estimates; 34 gcells of overflow
   * - detailed route
     - over 3,900, not finished
     -
     -
     - 7,044 violations after the first pass, 6 in the 25th

Setup and hold figures from the clock tree on are the worst over SS and FF.
The global route left 34 gcells of overflow (M3 2, M4 29, M5 3) at 33% usage
and 326,632 um of wire.

Scan chains
-----------

Each flip-flop's scan input was tied to its own data input until now. The
placement stage stitches four chains after global placement (1,185, 1,186,
1,186 and 1,186 flip-flops) and writes their order to
``build/llc_bank/scan_chains.tsv``. The first order cut the bank into four
strips by x and snaked through each. Neighbours then often sat on different
clock gates, and the clock stage inserted 4,451 hold buffers, 1,899 of them
in front of scan inputs. Ordering by clock gate first, then by location, gave
1,572 on the same placement. The chain trace of the floorplan check follows
all four chains of this run's placed database from ``scan_in[k]`` to
``scan_out[k]`` through the 4,743 flip-flops.

Clock tree
----------

The macros are taken off the clock net before the tree is built. Their 11
clock pins get seven leaf buffers (pins within 15 um share one) and a root
buffer at their centre, whose input is moved down the register tree while
that brings the macros' lead over the flip-flops' mean nearer 100 ps. It
stays on the output of the tree's root buffer. The tree builder had given the
macros two leaf buffers between them, 203 ps apart at SS.

.. list-table:: Clock arrival after the clock stage (placement estimates, M5 RC for clock wires)
   :header-rows: 1

   * - Corner
     - Flip-flops, min / mean / max (ps)
     - Macros, min / mean / max (ps)
     - Macro lead (ps)
   * - SS
     - 243.9 / 333.7 / 467.2
     - 197.0 / 223.9 / 238.0
     - 109.8
   * - FF
     - 143.8 / 196.5 / 282.4
     - 110.4 / 123.4 / 131.9
     - 73.2

Routing
-------

Every macro blocks M1 to M4 and the bank stops at M5, whose tracks run
north-south. The pin channels between the data macros therefore meet only
through the row channel under them. Placement repair builds buffer trees for
wide control nets (the half select, the reset, the write enables) whose
leaves sit in two channels, and the clock tree's branches do the same. The
global router does not search that far round: a trial route of the first
clock-tree database stopped with 368 gcells of overflow over the macros, all
on six such nets, and with the platform's layer adjustment of 0.25 it had not
cleared after 50 rounds.

The flow now gives each load that no L-shaped route reaches from its driver a
buffer at a waypoint in the row channel (``flow/stages/detours.tcl``), at
placement, after the tree and before global routing, and the bank's layer
adjustment is 0.10. The global route then ends with 34 gcells of overflow at
the mouths of the pin channels, which are left to the detailed router.

The detours on clock nets cause the hold misses. The gated tree of the read
path's line registers crosses the macro row twice, and some of its leaves
reach their flip-flops through eight buffers and two long detours. With
global-route estimates (scratch run on this run's clock-tree database) the
flip-flops' arrival at SS spans 258.8 to 685.0 ps against a mean of 366.0 ps.
Reads from the data macros, which lead by design, then miss hold:

::

   g_half[0].g_column[3].u_data.u_macro/rd_out[15] -> u_read_path.g_syndrome[6].u_encode.data[15]$_SDFF_PP0_/D
   192.3 ^ macro_clock_leaf_6/Y            (launch clock)
   676.2 ^ ...data[15]$_SDFF_PP0_/CLK      (capture clock, after detour_342, detour_374, wire11274, ...)
   -244.6 slack (VIOLATED)

Hold repair against that skew made no progress in 13 minutes, so the route
stage now runs setup repair only, and the misses stand. The fix belongs in
the clock tree: gated branches must not cross the macro row, or must be
balanced after their detours.

Sign-off
--------

Parts of sign-off were run while the router worked. The groups that need no
layout ran with ``signoff run signoff/llc_bank.toml --only
lock,design,bench,coverage,mutants,size -j 3``. Structure, crossings and
equivalence ran on this run's clock-tree database with a scratch copy of the
configuration that names it as ``files.odb``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size
     - pass
     - 18,958 cells of 48,000 planned
   * - bench
     - pass
     - 4 of 4, through the slice bench
   * - coverage
     - pass
     - 3 of 3
   * - mutants
     - fail
     - 11 of 30 caught (36.7%, at least 85%); control 18 of 20 (90%)
   * - equiv (clock-tree database)
     - pass
     - 6 of 6
   * - crossings (clock-tree database)
     - pass
     - 2 of 2
   * - structure (clock-tree database)
     - fail
     - two drivers on ``scan_out[0]``

The structure miss came from the stitching: the four scan outputs shared one
tied net after synthesis, and ``scan_out[3]`` kept that net, whose name was
``scan_out[0]``. Verilog writes it as that bit. The final stage now renames
every port's net after its port (commit ``b7aaf41``), which this run has not
reached.

Not done in this run: detailed routing to the end, fill, extraction, GDS,
the routed bank's views, the whole sign-off run, hold repair after the global
route, the scan-shift simulation of the chains and the slice with the routed
bank.
