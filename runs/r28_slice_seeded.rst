Slice placed from the spine's routing budget
============================================

Run r28 took the slice from the netlist of RTL ``5c65642`` through
floorplan, placement, clock tree and global route, on r19's routed bank
(its final LEF and views), to test whether a placement built from the
spine's routing budget (Floorplan and power, Routing budget) routes where
the placements of runs r20 and r21 did not. In both, the top's logic formed
one cluster at the spine's centre at up to 60% density, and every bus of the
slice turned within the middle 320 um.

Three changes were made together:

- The top's registers are seeded before global placement
  (``flow/llc_slice/preplace.tcl``) and held while the placer spreads the
  logic between them: the banks' command and status registers at their
  pins, the column merge gates between each column's return pins, the mesh
  port registers under their pins, and the line buffers, writeback buffers
  and write-data registers in bit order over 500 um of the spine.
- The trunk and the register tree's upper levels (262 nets, every clock net
  that drives only clock buffers or banks) get a rule of double width and
  spacing at the clock stage.
- The grid of the power branch (``flow/llc_slice/pdn.tcl`` of ``44623e6``)
  was rebuilt on the clock stage's database before the route, with
  ``pdngen -ripup``, so that the route runs against the grid that the slice
  will be signed off on. The floorplan and placement were made on the grid of
  run r21.

A second placement (r28b) differed only in its target density (0.4 against
0.6). Threads: 4 for placement and the clock stage, beside the bank's and
the grid's runs, 8 for the route.

Placement
---------

::

   preplace: 776 bank interface registers
   preplace: 1008 column merge gates, 64 select registers
   preplace: 682 mesh port registers
   preplace: 4096 line buffer registers
   preplace: 2048 writeback and write-data registers
   preplace: 256 write-data bus registers
   preplace: 8930 cells seeded

.. list-table::
   :header-rows: 1

   * - Run
     - Routability estimate at the end
     - Slack before repair (ps)
     - Slack after legalization (ps)
     - Slack after repair (ps)
     - Legalized wire length (um)
   * - r21
     - 1.128
     - -253.5
     - 
     - -2.3, hold +16.5
     - 1.98 million
   * - r28 (0.6)
     - 1.374
     - -318.7
     - -97.8 on 334 endpoints
     - -12.8 (TNS -186.9), hold +36.3
     - 2.31 million
   * - r28b (0.4)
     - 1.164
     - -569.9
     - -404.7 on 793 endpoints
     - stopped in repair
     - 2.31 million

Setup repair after legalization took 2,220 s in r28 (r21: 367 s), and r28b
was stopped in it to free the machine for r28's route. The stage took
6,121 s at 4 threads on a loaded machine.

Cell density in bins of 10 x 10 um after legalization fell against r21
(bins over 40%: 108 against 173, over 50%: 47 against 92, over 60%: 8
against 25). The densest bins (69%) are the feedthrough column at the
die's centre line. The logic that no seed holds (the miss-status control,
the request queue, the issue and hash logic and the crossbar's spine
registers) still forms a cloud over x 210 to 525 um.

Clock tree
----------

::

   clock trunk: root of 5 buffers, 7 in the registers line, banks lead the registers by 275.9 ps at SS against 273.7 ps of insertion
   clock trunk: 262 upper tree nets on rule clock_upper
   [INFO RSZ-0032] Inserted 1874 hold buffers.
   slack SS: setup -47.5 ps, hold 24.2 ps, hold total 0.0 ps
   slack FF: setup 242.6 ps, hold 10.0 ps, hold total 0.0 ps

Bank edge skew after the column trims is -7.3 to +15.7 ps at SS and +2.9 to
+13.6 ps at FF. Hold repair needed 1,874 buffers (r21: 3,312).

Global route
------------

A global route of the placed database alone (no clock tree, two rounds
against overflow, the flow's adjustments) measures a placement in about
four minutes, and was used to compare placements::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1965113       1043047           53.08%             6 /  0 / 1863
   M4             2905296       1070842           36.86%             5 /  0 / 1598
   M6             4105837        634844           15.46%             4 /  0 / 1236
   Total         22348517       4397921           19.68%            16 / 11 / 4725

Of the 4,725 units of overflow, 2,989 lie between x 360 and 380 um and
2,041 in the six gcell columns between x 366.8 and 369.6 um, where the 600
feedthrough registers stand at the die's centre line. Nearly all of it is
horizontal and in the spine's upper half (y 210 to 290 um), where the mesh
port registers, the north banks' interface and the line buffers' band bring
the ends of the wires that cross the centre. The lower half of the spine at
the centre has tracks to spare.

Two changes were measured the same way:

- r28c: the feedthrough registers staggered over 40 um on each side of the
  centre line on r28's placement, then legalized. Overflow rose to 6,719,
  spread over x 320 to 400 um, since the registers then stood among the
  top's logic. Rejected.
- r29: the middle 340 um of the spine held at 35% density by a partial
  blockage during global placement, on top of the seeds. Global placement
  diverged once its routability rounds ended: wire length rose from 2.49
  to 56 million um and overflow stayed at 0.72 to 0.75 from iteration 1,840.
  The seeds inside the region took most of what the blockage left. Stopped
  at iteration 2,870.

The flow's own global route of r28's clock-stage database (20 rounds, the
clock tree's upper levels on their rule) did not clear its overflow in 20
rounds, about 95 minutes at 8 threads. The router then took the rule off
the register tree's root net (``clknet_0_clk_regs``) and began its 20
rounds again, as it had done one net at a time before the rule was limited
to the upper levels. It was stopped there, so r28 has no final overflow
figure, no global-route timing and no detailed route::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/20

.. image:: r28_slice_place.png

Findings
--------

- Seeding the top's storage in bit order spread the line and writeback
  buffers over 500 um as planned, cost 10 ps of placed setup against r21
  and halved the hold buffers, but the logic that no seed holds still
  gathers at the centre, and the centre still overflows in the global
  route. The overflow is horizontal, in the spine's upper half, at the
  feedthrough column and under the mesh pins.
- A lower density over the whole spine (r28b) or over its middle (r29)
  costs far more than it gains: r28b left -404.7 ps after legalization, and
  r29 did not converge.
- The rule on the clock tree's upper levels is taken off by the global
  router one net at a time while overflow lasts, so it can only hold the
  clock nets' tracks in a route that has none.
- The next placements should move the wires' ends, not the cells' density:
  the mesh port registers and the north interface registers away from the
  spine's upper half at the centre, the feedthrough registers off the
  centre line where every bus crosses, and the logic of the request queue
  and the miss-status table, which no seed holds yet, seeded by its own
  connections. The grid of ``44623e6`` is in the flow from this run on.
