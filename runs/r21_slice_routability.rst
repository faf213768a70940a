Slice spread for the detailed router's capacity
==============================================

Run r21 took the slice from the netlist of run r20 (RTL ``5c65642``) through
floorplan, placement, clock tree, global route and the detailed router's
first pass, on r19's routed bank (its final LEF and views), to test whether
the spine's centre can be made routable by spreading the top's logic. Run
r20's global route had no overflow because it could use every track
(adjustment 0.0), yet the detailed router's first pass left 133,722 markers
in the spine's centre, nearly all on M2 to M4, where r20's global route had
put almost every wire (M5 6%, M6 6.5%, M7 1% used). Three changes were made
together, each from r20's route:

- The mesh pins take every eighth M7 track rather than every fourth, so
  that they span 354 um over both inner banks of the north row (r20: 177
  um), and the port registers under them and their vias down from M7
  spread twice as wide.
- The feedthrough pins take every eighth M4 track and every sixth M6
  track, spanning 115 um of the spine's 122.6 um height (r20: 57.6 um), so
  that the column of 600 feedthrough registers at the die's centre line is
  half as wide.
- Placement is routability-driven, and the global route runs, at per-layer
  adjustments of 0.5 on M2, 0.3 on M3, 0.2 on M4 and 0.1 on M5 to M7 (r20:
  0.10 for placement and 0.0 for the global route), so that a route
  without overflow leaves the detailed router its pin access.

Threads: 4 up to the global route, beside the slice's sign-off run of
r20, and 8 for the detailed router.

Placement
---------

The routability loop started from 991 units of estimated overflow on 7,009
tiles (r20: 606 on 5,891 at its adjustment), inflated the crowded bins by
9.4% and then by about 2% a round, and stopped after 10 rounds at a weighted
congestion of 1.017 against its target of 1.01::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Placement ended at setup -2.3 ps (TNS -2.3 ps), hold +16.5 ps at SS, in
3,919 s at 4 threads beside the sign-off run. Legalized wire length is 1.96
million um (r20: 1.91). The top's logic spans about 330 um of the spine
under the inner banks (r20: about 300 um), and the feedthrough column
stands over the spine's whole height. Cell density in bins of 10 x 10 um
(cells with repair buffers, after legalization):

.. list-table::
   :header-rows: 1

   * - bins over
     - 30%
     - 40%
     - 50%
     - 60%
     - 70%
     - densest
   * - r20
     - 209
     - 165
     - 119
     - 36
     - 6
     - 90% (feedthrough column)
   * - r21
     - 225
     - 173
     - 92
     - 25
     - 4
     - 80% (feedthrough column)

The spread is modest: the placer's inflation is bounded a round, and the
centre stays a block of logic at 40 to 60% density.

Clock tree
----------

::

   clock trunk: bank insertion 330.0 ps at SS
   [INFO RSZ-0032] Inserted 3312 hold buffers.
   slack SS: setup -65.0 ps, hold 23.6 ps, hold total 0.0 ps
   slack FF: setup 195.3 ps, hold 9.8 ps, hold total 0.0 ps

Bank edge skew after the column trims is -12.7 to +11.2 ps at SS and +8.0
to +24.5 ps at FF; the worst setup endpoints are the ``scan_in`` paths to
the far banks, timed in ``func`` mode. The stage took 1,821 s.

A second clock stage (r21b) was built on the same placement with the
bank's insertion taken as the mean late latency of its flip-flops (273.7 ps
at SS, 176.1 ps at FF; runs/r20_flat_bank_edge.rst) rather than the view's
``max_clock_tree_path`` (330.0 ps)::

   clock trunk: root of 5 buffers, 4 in the registers line, banks lead the registers by 265.0 ps at SS against 273.7 ps of insertion
   [INFO RSZ-0032] Inserted 3034 hold buffers.
   slack SS: setup -83.8 ps, hold 24.0 ps, hold total 0.0 ps
   slack FF: setup 187.6 ps, hold 9.8 ps, hold total 0.0 ps

Its bank edge skew against the new insertion is -12.3 to +16.4 ps at SS
and -5.4 to +15.2 ps at FF. It was not routed.

Global route
------------

With the layers held back, the global route could not remove its overflow
in 20 rounds (81 minutes at 4 threads)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1963950        999293           50.88%             6 /  0 / 246
   M3             3480177       1009808           29.02%             1 /  3 / 16
   M4             2905296        927557           31.93%             7 /  1 / 471
   M5             3173954        664488           20.94%             1 /  5 / 61
   M6             4105837        576160           14.03%             7 /  1 / 554
   M7             6718140        286808            4.27%             2 /  3 / 80
   Total         22347354       4464114           19.98%            24 / 13 / 1428
   [INFO GRT-0018] Total wirelength: 2849637 um
   slack SS: setup -617.9 ps, hold -311.4 ps, hold total -223453.9 ps
   slack FF: setup -111.8 ps, hold -280.1 ps, hold total -275947.1 ps
   tns max -310318.2

.. image:: r21_slice_congestion.png

The map's colours count against the held-back capacity, so they do not
compare one for one with r20's map.

The wires moved up: M5 to M7 now carry 1.53 million units of demand
against 0.63 million in r20, and the total wire length is 2.85 million um
(r20: 2.29 million). The congestion map shows the spine full over the
middle 320 um of its width and its whole height, and nearly empty beyond.
Timing collapsed because the clock nets in that region were detoured: the
worst hold path at SS reaches its capture register through a clock net of
252.0 ps (``clkbuf_1_1_0_clk_regs``) and a leaf of 96.5 ps, 1,259.7 ps in
all, where the top's registers were clocked near 810 ps in r20.

Detailed route
--------------

The detailed router's first pass was run alone on the saved global route
(``ROUTE_ITERATIONS=0``, 8 threads). The first attempt was stopped at 80%
of the pass, after 39 minutes at 13.9 GB, by the memory guard that kept the
slice's sign-off run alive beside it; a second attempt repeated the same
counts and was stopped at 20% to free the machine for other runs, so the
pass has no end count. Against r20's first pass at the same points::

   pass 0     r20        r21
   20%       34,980     10,948
   50%       71,686     22,381
   80%      100,841     30,604
   100%     125,454     not reached

The router processes the die in the same order in both runs, so the counts
at equal points compare the same regions: r21 leaves about a third of
r20's markers there. The pass was not finished, so its markers were not
listed by layer or place, and no later pass was run.

Findings
--------

- r20's global route, at adjustment 0.0, reported no overflow on a
  placement that the detailed router could not route; its figures did not
  predict the router's. Held to the capacity that pin access leaves, the
  same logic overflows the middle third of the spine.
- Spreading the pins and the routability loop widened the crowded region
  without emptying it. The centre needs a lower density of the top's logic
  over more of the spine's width than the routability loop gives, or fewer
  wires (the top is 60,935 cells against 34,000 planned).
- Under congestion the global router detours the top's clock nets, so the
  clock tree's wires need priority (non-default rules or a fixed route of
  the tree's upper levels) before the spine can be judged on timing.
- The bank's insertion is taken from the mean latency of its flip-flops
  from this run on; the clock stage built on it (r21b) costs 18.8 ps of
  setup at SS on placement parasitics and keeps hold.
