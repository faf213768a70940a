Bank with split row-channel clocks and an ECO stage
==================================================

Run r18 built the bank from the placement of run r15 with three changes to
the flow and one new stage. ``make llc_bank-cts THREADS=4`` ran the
floorplan, placement and clock stage again, since the bank's clock file had
changed, and the placement came out the same as r15's, cell for cell. ``make
llc_bank-final THREADS=6`` then ran the route, the ECO stage, fill, extraction
and stream-out, the ECO stage on ``47fc572``. The views (``make
llc_bank-abstract``, one session a corner) and the whole sign-off run (``make
signoff-bank SIGNOFF_JOBS=4``, without ``--record``) followed on the same
commit.

Clock tree
----------

The slow clock pins of r15 came from the clock gate copies. Registers in the
row channel over the tag macro lie beside no macro, so the region code gave
them no side and joined them to the original gate, which stood east of the
tag. For write-buffer line 0, beat 0, that net held 92 registers from x 1.5 to
124.8 um, and one of its leaf buffers stood below the tag and drove 14
flip-flops above it. Every gate of the bank had such a group, of 5 to 174
registers, in the row channel or in the strip under the tag.

Registers in a strip beside no macro are now split at the tag macro's centre
line, and each part gets its own copy at the centre of its registers. The 9
gates have 42 copies (28 in r15). The macro tree's leaves are BUFx12f, and a
branch buffer for each side of the leaves' centre stands between them and the
root, since the BUFx4f leaves reached 166 ps at SS and the root's single net
along the row channel 137 ps.

At the clock stage, with placement estimates, no register clock pin is over
60 ps at TT (r15's tree: 81 pins, worst 138.8 ps), and the worst at SS is
49.9 ps, at a data macro::

   corner  sinks    count      min     mean      max   spread
   SS      flops     4752    272.7    292.0    338.3     65.6
   SS      macros      11    165.8    183.3    193.6     27.8
   SS      macro lead over the flip-flops' mean: 108.7 ps

r15's clock stage had the flip-flops at 279.7 / 315.1 / 385.4 ps (105.7 ps of
spread) and the macros 95.3 ps ahead.

Transitions and the route stage
-------------------------------

The worst data transition of r15 (238 ps at a data macro's ``wd_in[52]``) sat
on a net from a BUFx5 in the first pin channel to the macro's pin in the second
one, 160 um of wire on M2 to M5, about twice its way through the row channel.
The write-data logic of column 2 had been placed in the pin channel of
column 0. Detours skip macro loads, so the net reached the pin directly, and
the route stage had repaired it against global-route parasitics. The other
long nets were detour buffers (BUFx4f) driving 100 to 130 um up a pin channel.
The route stage now repairs transitions 20% under the limit. It inserted 698
buffers in 339 nets for it (r15: 359 in 180) and 171 for hold (r15: 69).

The detailed router ended pass 16 at 10 markers (r15: 14) in 4,674 s::

   pass     0     1     2    3    4    5   6   7   8   9  10  11  12  13  14  15  16
   route 9,229 1,918 1,622 314  209  106  83  48  48  16  15  14  14  11  11  11  10
   ECO   9,294 1,824 1,618 482  356  215 175 142 124 121 108  95  95  46  46  46  39

ECO stage
---------

The ECO stage (``flow/stages/eco.tcl``) extracts the routed database, reads
the constraints with the built tree and repairs transitions, setup and hold on
those parasitics, with margins of 10%, 5 ps and 5 ps. Only new and resized
cells move in legalization. Without a changed cell the database is written as
it was read. Its report ``reports/eco.changes.rpt`` lists every change. On
r15's routed database its first report gave sign-off's figures (setup -1.1 ps,
hold -0.9 ps, 293 transitions over the limit). On this run's route it read::

   slack SS: setup 7.8 ps, hold -8.2 ps, hold total -356.4 ps
   slack FF: setup 189.2 ps, hold -1.7 ps, hold total -1.7 ps
   hold misses: 1 at scan inputs, 79 at other endpoints
   eco: 52 slew violations
   eco: 188 cells added, 0 resized, 0 moved, 375 nets touched

Repair inserted 99 buffers for transition and 89 for hold, and found no setup
miss. The first version removed only the touched nets' wires and ran an
incremental global route and the detailed router. The router stopped in its
first pass with ``checkConnectivity break, net wr_data[215]``, after 4,563
reports of a net pin that its guides did not reach, on nets that had not been
touched.
The stage therefore removes every signal wire and routes the level again as
the route stage does (4,821 s for the whole stage). That second route ended
at 39 markers, and on its wires hold at SS was worse than before repair
(-16.7 ps against -8.2 ps), with 49 pins over the transition limit (52
before).

Sign-off
--------

``SIGNOFF FAIL llc_bank``, 14 groups passed. Routing, LVS, slack, clocks and
electrical fail on the items below. DRC fails on 3 deck markers at the same
corner as the router's (M4 spacing at 148.88, 60.49 um, V4 spacing at 147.35,
61.64 um). Parasitics fails on the two branch nets of the macro tree. Gate-level
simulation, equivalence, RTL, structure, crossings, power and IR drop did not
run: Yosys stopped reading the final netlist, in which the instance
``macro_clock_east`` and the net of that name are both declared. Record fails
since power was not measured.

.. list-table:: Run r18 against run r15, sign-off figures
   :header-rows: 1

   * - Figure
     - r15
     - r18
   * - setup WNS, SS
     - -1.1 ps (1 endpoint)
     - +6.4 ps
   * - hold WNS, SS
     - +26.2 ps
     - -16.7 ps, 102 endpoints, -1,229 ps in all, a data macro's ``rd_out``
       to syndrome registers in the row channel east of the tag
   * - hold WNS, FF
     - -0.9 ps (1)
     - -1.8 ps (1), ``scan_in[1]`` to a syndrome register's scan input
   * - hold at the 1,527 macro inputs, FF (``make macro-hold``)
     - +20.6 ps
     - +44.8 ps, with the macro tree's branch nets partly annotated
   * - clock pin transition, TT (limit 60 ps)
     - 200.0 ps, 105 pins
     - 60.05 ps, 2 pins (``compare_tag[13]``)
   * - port register skew, SS (limit 55.6 ps)
     - 80.2 ps, 1 register
     - 66.8 ps, 2 registers (syndrome registers of the read path)
   * - pins over 100 ps of transition, SS
     - 293, worst 238 ps
     - 49, worst 189.6 ps at a write-buffer register's D
   * - router markers / deck markers / LVS shorts
     - 14 / 0 / 2
     - 39 / 3 / 8
   * - nets with partial parasitics
     - 0
     - 2 (``macro_clock_west``, ``macro_clock_east``)
   * - bank SS insertion delay (views, SS Liberty)
     - 376.0 ps
     - 340.4 ps

The SS hold misses run from the data macros to syndrome registers clocked
late. The read path's line gate has a copy for the row channel east of the
tag (``u_icg_region_5``). Its clock input is fed through a detour buffer from a
leaf of the register tree, reaches 150 ps of transition at SS, and the gate
adds 85.5 ps. The registers behind it are clocked up to 66.8 ps after the
flip-flops' mean at SS, while the data macros that feed them lead that mean by
133.9 ps.

The two branch buffers of the macro tree carry the names of their own output
nets (``macro_clock_west`` is both), and these are the only nets that sign-off
reads with partial parasitics, although the SPEF joins every pin of both. The
same names stopped Yosys, and OpenSTA reads the SPEF's nodes of those nets
as pins of the buffers (``pin macro_clock_east:42 not found``). The buffers
are renamed in ``b616759``. Its clock stage ran afterwards in 221 s, with no
cell that shares a net's name and the same macro lead (106.9 ps at SS). The
route has not been run on it, so the build's clock database is now newer than
its routed ones. Every figure that runs
through the macro clocks rests on those partial parasitics: the SS hold misses
from the data macros, the macros' lead (133.9 ps at SS, 80.6 ps at FF in the
final stage) and the macro-input hold above.

The markers lie where the pin channel of data column 3 meets the row channel,
at the south-east corner of ``g_half[0].g_column[3]`` (x 147 to 149 um,
y 60 to 65 um), 35 of the 39. Three lie at the pin edge of
``g_half[1].g_column[1]`` and one at that of ``g_half[1].g_column[0]``. The
same corner held 10 of r15's 14 markers and 8 of the 10 after this run's first
route. Detour waypoints are the macro corners plus a micron, so every detour
between that channel and the rest lands on one spot: 46 detour buffers and 62
other cells stand in the 5.5 x 4 um box at that corner after the ECO.

Not done
--------

No sign-off ran on the first route's database. Its figures above are the ECO
stage's own report, which matched sign-off on r15's database. Gate-level
simulation, equivalence, crossings, power and IR drop have no result for this
run, and the scan shift and SLVT share were not run on its netlist. The detour
waypoints at the macro corners, the late gate copy of the read path and the
ECO stage's second route are left as they are.

Stage times: placement 305 s and clock stage 216 s at 4 threads, route
4,674 s, ECO 4,821 s and final 153 s at 6, stream-out 15 s, views 134 s in
three sessions, sign-off 32 minutes at 4 jobs.

After this run the final stage reads the route stage's database again, and
the ECO stage runs only on its own (``make llc_bank-eco``), since routing the
whole bank again undid the stage's repair.
