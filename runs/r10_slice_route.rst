Slice scan chains, clock tree and global route
===============================================

Run r10 took the slice from placement towards routing on the RTL of commit
``cd8134e`` (the same RTL as run r07), with the bank built in the same tree
through ``make llc_bank-cts`` and its views written from that clock-tree
database (``ABSTRACT_SOURCE=4_cts``, one OpenROAD session a corner).
OpenROAD ran with 4 threads on a shared machine. Two databases were used:

- a copy of the placement of run r07, whose chains were stitched afterwards
  by the flow's own ``scan_stitch.tcl`` and legalized, for the clock stage
  and global-route trials;
- a fresh ``make llc_slice-place`` with the flow of this run, which stitches
  the chains itself.

The run stops before detailed routing. Setup missed by 405 ps on the fresh
placement and by 589 ps after the clock tree on the placement of r07, so
neither met the condition for a detailed route (no overflow and timing nearly
met). No fill, GDS, extraction or sign-off run exists, and the IR drop was
not analysed.

.. list-table:: Stages (setup and hold in ps; placement with ideal clocks, later stages before timing repair)
   :header-rows: 1

   * - Level, stage
     - Run time (s), peak memory
     - Setup SS / FF
     - Hold SS / FF
   * - bank, synthesis to placement
     - 37, 21, 206; 1.0 GB
     - +22.1 (SS)
     - +11.2 (SS)
   * - bank, clock tree with repair
     - 186; 1.0 GB
     - +11.0, worst of both
     - -8.2, worst of both
   * - bank, three views
     - 20 to 24 each; 0.5 GB
     -
     -
   * - slice, synthesis and floorplan
     - 156, 47; 0.9 GB
     -
     -
   * - slice, placement
     - 3,825; 5.5 GB
     - -405.0 / +232.0
     - +25.7 / +8.7
   * - slice, clock tree
     - about 870 to the tree; repair stopped after 25 min
     - -535.6 / +89.6
     - -49.5 / -37.0
   * - slice, hold repair alone on the tree (trial script)
     - 1,284; 2.9 GB
     - -535.6 / +89.6
     - +11.1 / +7.5
   * - slice, global route (trial script)
     - 1,212; 5.1 GB
     - -649.4, worst of both
     - -81.8, worst of both

The slice's clock-tree figures by corner hold the scan enable at 0, as the
functional constraints do. With it free, as the clock stage times the shift
paths, hold reads -105.3 ps at the mesh inputs. The global-route figures
leave it free.

Scan chains
-----------

The merged flow stitched chains right after global placement, ahead of the
slice's own placement steps. The first fresh placement then stopped in the
feedthrough step::

   scan: 8 chains of 1534, 1535, 1535, 1535, 1534, 1535, 1535, 1535 flops through 12278 scan flip-flops
   Error: place.tcl, 32 feedthrough: a net after ft_we_out\[0\]$_DFF_P_ has 2 loads, expected one

That step walks each feedthrough link from pin to pin and expects one load
on every net of it. Once stitched, each register's output also drives the
next scan input. The placement stage now runs the level's own steps first
and stitches after them, which also orders the chains by the feedthrough
registers' final places. The bank has no steps of its own and is unchanged.
The slice's eight chains hold 12,278 flip-flops (1,534 or 1,535 each), and
the two synchronizer first stages stand inside chain 34, not at its end. The
floorplan check (``SLICE_STAGE=place``) passed on both placements and traced
every chain: the top's eight, and through each bank its four chains of 1,188
flip-flops.

The shift simulation was tried on netlists written from the placed databases
of the slice (r07 copy) and the bank. Its trace needs the banks' chains in
the slice's order file, which ``make scan-shift`` did not write, and the
Makefile now adds them. The trace then reached the listed first flip-flop of
all 40 chains, but matched none of them by name: OpenROAD's netlist keeps the
escaped names (``data_q\[96\]``) that the order file writes plain. The
script is built for sign-off's final netlist and was not run on one, so the
simulation has no result.

Bank views
----------

The views that CI and run r07 used come from the bank's placed database with
ideal clocks. ``write_timing_model`` still gives them a max clock tree path
of 1,716 ps at SS, the delay of the unbuffered clock net, and the slice's
ideal-clock timing takes that from every clock-to-output arc. The arc to
``sts_id[1]`` of ``u_bank0`` then read -1,620.9 ps, so bank-to-top paths were
never timed in r07. With views from the bank's clock-tree database (max clock
tree path 334.4 ps at SS, 226.8 ps at FF) the same r07 placement reads::

   worst slack max -477.7
   u_mshr.held_status[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1055.0 1532.7 -477.7 (VIOLATED)

The path runs from ``u_bank0/sts_id`` along the spine to the miss-status
table, 1,471 ps of the top's logic and repeaters at SS. The abstract stage now
times a clock-tree database through its tree. CI still builds its views from
the bank's placement.

Fresh placement
---------------

``make llc_slice-place`` with the changed stage and the bank's clock-tree
views ran for 3,825 s at a peak of 5.5 GB. It stitched the same eight chains
and placed 114,485 instances (218,935 um2 with the banks). Setup repair took
1,439 s and moved the worst slack from -478.2 ps to -407.5 ps::

   worst slack max -405.0
   tns max -232996.6
   worst slack min 25.7

The twenty worst paths all start at ``u_bank0/sts_id`` and end at the
``line_bit`` registers of ``u_req_queue.g_row_mshr[*]``: the bank status from
the west end of the spine reaches the request queue's miss-status line bits
in one cycle. This is the bank-to-top path that run r07 did not time, and the
fix is in the RTL.

Clock tree
----------

The first trials fed the bank pins from the trunk with the register tree as
the tree builder left it. Three faults showed in the clock report:

- Clock net repair had put five repeaters on the wire from the clock pin to
  the tree's roots, about 240 ps. Once the root chain was added, that wire
  ran back from the south edge to the spine. The trunk script removes them.
- One column buffer fed the clock pins of two banks, and they saw 190 ps of
  transition. Each bank pin now has a buffer of its own.
- With one lead for all banks, the flip-flops beside the outer columns were
  clocked up to 72 ps later than their banks' registers at SS. Each column
  now gets its own trim buffers, measured on legal places.

.. list-table:: Skew across the bank edges at SS (bank pin plus view insertion, less the flip-flops beside the bank)
   :header-rows: 1

   * - Trial
     - Change
     - Bank lead at SS (ps)
     - Skew across the bank edges (ps)
   * - 1
     - trunk and register tree as built
     - 487.4
     - -198.4 to -150.9
   * - 2
     - bank delay line of three buffers
     - 335.6
     - -44.2 to +2.1
   * - 3
     - repeaters removed, a buffer at each bank pin, nine in the register line
     - 360.5
     - -72.0 to -23.5
   * - 4
     - column trim of 2, 0, 0 and 2 buffers before legalization
     - 333.7
     - -26.3 to -2.2
   * - 5
     - column trim of 2, 1, 1 and 3 buffers on legal places
     - 313.4
     - -3.0 to +7.4

From the report of trial 5::

   SS      flops    12278    779.8    821.3    944.6    164.8  rxrsp_flit[3]$_DFF_P_/CLK
   FF      flops    12278    466.9    509.5    609.0    142.1  rxrsp_flit[3]$_DFF_P_/CLK
   SS      u_bank3/clk                     537.5     334.4    871.9     864.6      7.3
   FF      u_bank2/clk                     309.8     226.8    536.6     506.1     30.5

At FF the skews are +10.5 to +30.6 ps against the view's insertion, which is
33 ps above the bank's own flip-flops' mean (193.5 ps), so against that mean
they are -23 to -3 ps. The flip-flops spread over 165 ps at SS, as the tree
builder gives them, and the mesh port registers are the latest. With the port
budgets counted from the mean arrival, their inputs miss hold by 221 ps at SS
before repair.

Timing repair at the clock stage of trial 4 started from -589.1 ps (setup)
and -220.8 ps (hold) on the placement of r07. The setup repair was given 10%
of the failing endpoints (``REPAIR_TNS=10``) and had made no pass in 14
minutes on the path above, so it was stopped. It is the placement's miss, not
the tree's.

The clock stage then ran on the fresh placement with the script of trial 5.
It removed six repeaters, set eight buffers in the register line and one and
two trim buffers on the outer columns::

   clock trunk: root of 5 buffers, 8 in the registers line, banks lead the registers by 323.6 ps at SS against 334.4 ps of insertion
   SS      flops    12278    752.4    790.9    893.7    141.3  cmd_tag[214]$_DFF_P_/CLK
   FF      flops    12278    460.8    492.9    567.6    106.8  mesh_txrsp_flit[7]$_SDFF_PP0_/CLK
   SS      u_bank3/clk                     513.0     334.4    847.4     841.6      5.8
   FF      u_bank2/clk                     295.1     226.8    521.9     490.6     31.3
   worst slack max -535.6
   worst slack min -105.3

The skew across the bank edges is +3.3 to +5.9 ps at SS and +13.7 to +31.4 ps
at FF. The setup miss is the placement's bank-to-top path, 130 ps worse with
the built tree, and the hold miss is at the mesh inputs of the latest port
registers. The stage's setup repair (``REPAIR_TNS=5``) made no pass in 25
minutes and was stopped, so the stage wrote no database of its own. Hold
repair alone, run by a trial script on the tree's database with the stage's
settings, inserted 2,094 buffers in 1,131 s::

   [INFO RSZ-0046] Found 1531 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -49.509 | -4426.290 | cmd_id[17]$_SDFF_PN0_/SI
       final |       0 |    2094 |            0 |    +0.1% |  10.006 |   0.000 | queue_address[458]$_DFFE_PP_/SI

Leaf clusters of at most 25 um, against the tree builder's 50, were tried
last on the same placement and kept:

.. list-table:: Leaf cluster diameter on the fresh placement (before timing repair)
   :header-rows: 1

   * - Diameter
     - Flip-flops at SS, min / mean / max (ps)
     - Skew across the bank edges, SS / FF (ps)
     - Setup, hold (ps, worst of both corners)
   * - 50 um
     - 752.4 / 790.9 / 893.7
     - +3.3 to +5.9 / +13.7 to +31.4
     - -535.6, -105.3
   * - 25 um
     - 749.4 / 789.2 / 869.3
     - -6.4 to +14.2 / +9.7 to +31.1
     - -512.6, -119.2

With 25 um the column trim had one buffer of about 25 ps to give column 0
for a skew of -14.2 ps, which is why its skew ends at +14.1 ps. The hold
repair figures above are from the tree with 50 um clusters.

Global route
------------

The databases of trials 3 and 4, without timing repair, were routed globally
on M2 to M7, the first two rows below by a trial script with the route
stage's settings and the last by the route stage itself on trial 4.

.. list-table:: Global route of the clock-tree database
   :header-rows: 1

   * - Layer adjustment
     - Rounds
     - Overflow (M2, M4, M6, total)
     - Wire (um)
     - Run time (s)
   * - 0.25
     - 2
     - 3,697, 2,260, 1,623, 7,628
     - 2,451,633
     - 205
   * - 0.10
     - 5
     - 135, 85, 93, 314
     - not read
     - 422
   * - 0.10
     - 14 of 20
     - 0
     - 2,422,274
     - 1,269

Of the 7,628 gcells of overflow at 0.25, 7,443 were horizontal and 6,882
lay between x = 350 and 400 um, about the middle of the die, from the spine up
into the middle channel of the north row. The 30 by 140 um box at x = 355 to
385 um and y = 160 to 300 um holds 2,391 flip-flops, 4,411 buffers and 1,696
cells of the feedthrough, while M4 and M6 are 30% and 12% used over the whole
die. The slice's layer adjustment is now 0.10, and the route stage's global
route then ended without overflow, at 42% on M2 and 26% on M4::

   M2             3257376       1367932           41.99%             0 /  0 /  0
   M4             3040688        790326           25.99%             0 /  0 /  0
   M6             3957057        400467           10.12%             0 /  0 /  0
   Total         23954065       3835436           16.01%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:21:09
   worst slack max -721.0
   worst slack min -188.8

The clock-tree database of the fresh placement, without timing repair, was
routed globally with the same settings by a trial script. It ended without
overflow after 13 rounds, with 2,391,301 um of wire, in 1,072 s, and read
-649.4 ps (setup) and -81.8 ps (hold) on global-route parasitics, the worst
of SS and FF with the scan enable free.

The middle of the spine is still the most used part of the die (picture
below, from the route stage on trial 4), and spreading the feedthrough
registers over a wider strip would relieve it. The stage was stopped in the electrical repair that follows,
since the timing was far from met and a detailed route was not to start.

.. image:: ../doc/images/llc_slice_congestion.png

Not done or not checked
-----------------------

- No detailed route, so no DRC count, fill, GDS, antenna check, extraction or
  sign-off run, and no IR drop. ``signoff validate`` accepts the
  configuration with the bump feed points, but no sign-off run has used
  them.
- Setup at SS misses by 405 ps after placement on the bank-to-top paths that
  the clock-tree views show. That is work for the RTL.
- Setup after the tree with repair has no figure, and the hold figures after
  repair come from a trial script, not from the clock stage.
- The skew across the bank edges is measured against the flip-flops over
  each bank's width, not against the registers that each bank pin actually
  meets.
- The routed bank's views, which the flow takes unchanged through
  ``ABSTRACT_SOURCE=6_final``, have not been tried at the slice.
- The scan shift simulation of the top's chains has not run.
