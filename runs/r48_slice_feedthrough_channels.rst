Slice with the feedthrough in the middle channels
=================================================

Every placement of the slice from run r20 to run r45 overflowed the global
route in a column about 20 um wide at the die's centre line, where the 600
feedthrough registers stood in the spine and their links met the top's own
buses (r35: 1,814; r45b: 2,320). Run r48 moves the registers into the middle
channels of the bank rows and takes the links across the inner banks on M6,
which the banks leave free (flow of ``9e94dcb`` and ``29b9b26``; Floorplan
and power, Feedthrough links).

Trials on r45b's placement
--------------------------

The change was first tried on r45b's placed database, with only the
feedthrough step redone and the quick global route (two rounds, the flow's
adjustments) after it. The links were first left unbuffered, to see where
the router takes them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Where
   * - links unbuffered, registers at the centre line (as r45b)
     - 2,614
     - 2,387 in the spine at x 360 to 400 um
   * - links unbuffered, registers in the middle channels
     - 732
     - the spine clear; the rest at the channels' mouths
   * - repeaters along the spine to 15 um short of the middle channel
     - 4,178
     - the spine's centre and the middle channels
   * - repeaters to the outer channels, crossings of the inner banks
     - 1,628
     - rows of M6 over the south banks
   * - as above, registers on rows clear of the M6 straps
     - 1,956
     - rows of M6 over the south banks

Unbuffered, the router took the links over the banks on M6 and cleared the
spine. Repeaters in the spine brought the overflow back to the centre, so the
links are buffered only in the spine's outer parts and the outer channels.
The rows that still overflow over the banks carry two to five crossings
each, with one unit of overflow in every gcell of the crossing. The global
router counts 6 of the 9 M6 tracks of a gcell as taken over any block: with
the bank's obstructions, its supply pins and the top's grid all removed the
count stays 6, and with the bank instances removed it falls to 1. The
detailed router has the tracks.

The change's review (design review FT-1 to FT-3) found that a crossing of
about 186 um reads 85 to 92 ps at its far end against the 75 ps of B0, and
that the placement stage's repair would buffer the crossings over the banks.
The crossings now run between the channel edges that face the bank (177.7
to 180.7 um in r48), are held from repair, and get twice the M6 spacing from
the detailed router.

Placement
---------

``flow/stages/place.tcl`` at 4 threads, 2,991 s, on the bank views of run
r46. The global placer diverged again and went back to an iteration at 19.5%
overflow, as in r45 (r48b, placed without the routability loop, did not)::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.203986, HPWL increase: 40.8225%.
   [WARNING GPL-0999] Revert to iter: 2223 overflow: 0.195 HPWL: 2374017259
   feedthrough: 600 links, 8208 link buffers removed
   feedthrough: 5400 link repeaters, 1200 bank crossings

All 1,200 crossings came out of legalization with their two cells, held
from repair, and no cell stands over a bank.

.. list-table::
   :header-rows: 1

   * - Figure
     - r45b
     - r48
     - r48b (no routability-driven placement)
   * - placed setup at SS before repair
     - -341.8 ps
     - -199.5 ps
     - -59.1 ps
   * - placed setup at SS after repair, TNS
     - -307.9 ps, -20.0 ns
     - -182.9 ps, -11.0 ns
     - -29.3 ps, -0.4 ns
   * - placed hold at SS
     - +40.3 ps
     - +40.6 ps
     - +36.8 ps
   * - quick global route overflow (M2, M4, M6)
     - 2,320 (1,412, 684, 220)
     - 3,104 (978, 313, 1,813)
     - 4,887 (1,529, 1,052, 2,266)
   * - of it in the spine at x 320 to 400 um
     - 963 gcells at x 340 to 400
     - 776
     - 2,294
   * - clock stage setup and hold
     - not run
     - -205.9 ps at SS, +9.9 ps at FF
     - -92.0 ps at SS, +10.0 ps at FF
   * - flow's global route, 20 rounds (M4, M6)
     - not run
     - 196 (105, 82)
     - none
   * - setup and hold on global-route parasitics
     - not run
     - -502.4 ps at SS, -173.2 ps at FF
     - -544.2 ps at SS, -651.5 ps at SS

In r48 the overflow at the spine's centre is a third of r45b's and lies in
the spine's upper half (y 240 to 280 um), where the nets are now the
request queue's address compares (``queue_address`` 1,128 and 131 nets,
``u_req_queue.wb_address`` 713, ``request_address`` 265), unnamed logic
(1,037) and the rxdat and txdat data (``r48_reports/centre_nets.txt``).
Placed without the routability loop (r48b), the top's logic packs closer:
setup is 150 ps better and the quick global route overflows more at the
spine's centre, but the route stage's own global route (repair on placement
parasitics, then 20 rounds) ends without overflow, for the first time
since run r20, whose route could use every track. r48's ends at 196. The
flow therefore places without the routability loop from this run on, and
r48b's database goes on to the detailed route; r48's route was stopped
there.

The clock rule of the tree's upper levels was held back from both global
routes (``29b9b26``). On the first try of r48's route stage, the global
router ran its 20 rounds, then took the rule off one clock net and began
the 20 rounds again, as in run r28; that try was stopped.

The timing on global-route parasitics is far from the clock stage's. In
r48b the worst hold path at SS runs between two line buffer registers of
miss-status entry 6, whose capture clock reads 562.9 ps of wire delay from
the leaf buffer ``clkbuf_leaf_1_u_mshr.g_entry[6].g_beat[1].gated_clk`` to
the register. That leaf belongs to the gated clock of the entry's second
beat, and its 31 registers stand in one row over 156 um
(x 314 to 471 um), since the line buffers are seeded in bit order over
500 um, so the clock stage's leaf clusters of 25 um did not hold for it. Of the
clock stage's leaf nets that drive only registers, 80 span more than 50 um
(half-perimeter of their registers) and 15 more than 150 um, up to 227 um;
62 of the 80 are leaves of the line buffers' gated clocks and 12 of the
writeback buffers'. The tree builder clusters the sinks of one clock gate,
and each gate's 256 registers lie along the 500 um of the bit order, so a
leaf takes registers far apart. The clock pin transitions of run r20 (168
ps at TT on 3,018 line buffer registers) may have the same cause. Copies of
each line and writeback buffer gate along the bit order, as the bank's
flow copies its gates by pin channel, are the next step.

A first trial of that step ran the clock stage on r48b's placement with a
scratch script (not in the repository) ahead of the tree builder: every
clock gate whose sinks spread over more than 60 um got a copy for each 60 um
of its sinks' x, at their centre, on the gate's own enable and clock. 23
gates took 179 copies. No leaf that drives only registers then spans more
than 68.6 um (12 over 50 um, all small leaves of the register tree), but
setup at SS read -151.9 ps (TNS -26.7 ns) against r48b's -92.0 ps (TNS
-13.8 ns), on paths out of the line buffers (``rd_pop``, the txdat flit,
``u_mshr.serve_offer``), and hold +9.8 ps at FF. It is not adopted; the
copies' latency against the rest of the tree, and the scan chains, which
were stitched by the original gates, are still to be dealt with.

Detailed route
--------------

r48b's detailed route (``flow/stages/detail_route.tcl`` inside the route
stage, 6 threads) put the 278 clock rules back and gave the 1,200 crossings
their spacing rule. Its first pass had reached 40% with 40,688 violations
about 95 minutes in, when this record was written (r20 at 80% of its first
pass: 100,841; r21: 30,604); 29 GB of memory. Its end, the extraction, the
crossings' transitions (FT-1) and the slice's sign-off are not yet run.

The picture is r48b's placement: the top's logic about the spine's centre,
the seeded bands of line and writeback buffers, and the feedthrough cells in
the middle and outer channels of both bank rows.

.. image:: r48_slice_place.png
