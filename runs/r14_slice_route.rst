Slice route on the status-path RTL
==================================

Run r14 took the slice of run r11b (RTL of ``5111f8e``, placed database of
r11b) through its clock stage and into its route stage on commit
``10960db``, with the bank's clock stage rerun on that flow and, from the
route stage on, the views of the routed bank of run r09b. It was the first
attempt to reach a routed slice, and it was stopped during the route stage's
repair after its global route had read the timing below.

Clock stage
-----------

Setup repair at the clock stage had made no visible pass in 40 minutes, as in
run r10. A repair session on the tree's database showed why: every move
updated the timing of about 111,000 tags (65 s for a full update), because
reconvergence pessimism splits the paths at every branch of the tree. With
that pessimism off the count fell to 7,900 tags and a full update to 37 s,
but 706 endpoints failed instead of 392, so it was not used. The stages now
take ``REPAIR_ITERATIONS`` (``-max_iterations``) beside ``REPAIR_TNS``, and
repair reports its progress. This run gave setup repair a single move
(``REPAIR_TNS=0 REPAIR_ITERATIONS=1``) to reach the route stage in time.

::

   clock trunk: column 3, bank edge skew -34.4 ps at FF
   worst slack max -153.0
   worst slack min -84.4
   [INFO RSZ-0032] Inserted 2418 hold buffers.
   worst slack max -152.8
   worst slack min 9.7
   4_cts 1963.33 s 3049792 kB

Global route
------------

The global route (``ROUTE_ITERATIONS=8`` had been set for the detailed
router) ran all 20 extra rounds against overflow in 56 minutes and ended
with 2,443 gcells over, most of them on M2, M4 and M6::

   M2             3254388       1296602           39.84%             6 /  0 / 698
   M4             3040688        741132           24.37%             7 /  1 / 721
   M6             3957057        376318            9.51%             5 /  1 / 846
   Total         23951077       3908550           16.32%            21 / 11 / 2443
   worst slack max -1055.1
   worst slack min -201.6

The overflow lies in the middle of the spine, where the top's logic is
densest, and along the middle channel that carries the clock, reset and scan
pins (below, red is full). Run r10 had routed the same floorplan without
overflow, but before hold repair and on an older placement.

.. image:: r14_slice_congestion.png

The clock nets share those layers (M4 to M7) and were detoured. With
global-route parasitics the flip-flops' clock spread went from 121.6 ps at the
clock stage to 252.7 ps at SS, and the banks' clock pins from 5.4 ps to
111.8 ps: the west banks (0, 1, 4, 5) now arrive 110 ps after the east ones,
and the skew across the bank edges reaches +77.6 ps at SS and +85.1 ps at
FF::

   SS      flops    12898    834.8    925.3   1087.5    252.7  queue_address[587]$_DFFE_PP_/CLK
   SS      macros       8    490.1    546.6    602.0    111.8  u_bank4/clk
   SS      u_bank1/clk                     600.2     396.7    996.9     919.3     77.6

That skew, and long detoured data nets in the spine's centre, give the
-1,055.1 ps. The route stage's repair had started on 104,712 nets when the
run was stopped, since a route of this database could not finish or mean
anything before the session's end. No detailed route, fill, GDS or sign-off
of the slice exists.

Run r16: clock stage on the issue-path RTL
------------------------------------------

Run r16 ran the clock stage on the placed database of run r12b (RTL of
``9a0c8f0``) with the stage of ``10960db`` (commit ``ec1cb0b`` on the branch
of r12b), ``REPAIR_TNS=5 REPAIR_ITERATIONS=100``, on the bank's clock-tree
views. Setup repair took the slice from -175.7 to -57.1 ps in its 100 moves,
and hold repair inserted 4,629 buffers::

   clock trunk: column 3, bank edge skew -4.3 ps at FF
   worst slack max -175.7
   worst slack min -155.8
       final |      14 |      70 |       17 |      0 |    18 |    +0.0% |  -57.098 |    -1919.1 |    -4798.3 |    304 | u_mshr.serve_offer\[3\]$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 4629 hold buffers.
   worst slack max -58.1
   tns max -4874.4
   worst slack min 8.8
   4_cts 1594.98 s 2988584 kB

At SS the flip-flops' clock arrives between 725.3 and 874.0 ps (148.7 ps of
spread) and the bank pins between 459.2 and 515.9 ps; the skew across the
bank edges is +0.8 to +13.2 ps at SS and -5.7 to +7.6 ps at FF, with the
placement's parasitics. Cell area with the macros is 219,433 um2. No global
route of this database has run.

Next
----

The clock trunk and the banks' clock nets need routing resources of their
own ahead of the signal nets (a non-default rule and routing them first, or
pre-routing the trunk), and the spine's centre needs a lower placement
density, before the route is tried again on the RTL of run r12b, whose
clock stage is run r16.
