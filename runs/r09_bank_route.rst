Bank clock tree by region and detailed route
============================================

Run r09 took the bank from the RTL with the ``sts_err`` status output through
``make llc_bank-route`` on the flow of commit ``3f53d86``, with OpenROAD on 4
threads on a shared machine. The detailed router was still in its passes when
this record was written, so the fill, extraction, final timing, stream-out,
the routed views and the whole sign-off run have no results here. The stage
writes ``build/llc_bank/5_route.odb`` and ``build/llc_bank/reports/route.drc.rpt``
when the router ends.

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
     - 20,759 cells
   * - floorplan
     - 23
     -
     -
     -
   * - placement
     - 262
     - +22.1
     - +11.2
     - SS, ideal clocks; four chains of 1,188 flip-flops
   * - clock tree and repair
     - 171
     - +10.9
     - +10.0
     - placement estimates; 27 clock gate copies, 1,216 hold buffers
   * - global route and setup repair
     - about 960
     - -10.2
     - -81.9
     - global-route estimates; 1 gcell of overflow
   * - detailed route
     - over 7,500 at the time of writing, in the last of 16 passes
     -
     -
     - 11,429 markers after the first pass, 225 after the 15th
   * - fill, extraction, stream-out, views, sign-off
     - not reached
     -
     -
     -

Setup and hold figures from the clock tree on are the worst over SS and FF.
The global route used 33.9% of the resources and 1 gcell overflowed (M2 to
M5), against 34 gcells in r05. Area after the clock stage was 18,438 um2 of
cells and macros (73% of the core).

Clock tree
----------

Every macro blocks M1 to M4 and the bank stops at M5, whose tracks run
north-south. The four pin channels of the data row therefore meet only through
the row channel under them, and the cells west and east of the tag macro meet
only above and below it. Placement puts the read path's line registers and the
write buffer's beat registers into several pin channels, and the return path's
1,024 entry registers half west and half east of the tag macro. The tree
builder balances each gated net as one tree, and ``detours.tcl`` then sends
its branches round the macros. In run r05 some leaves reached their
flip-flops through eight buffers and two long detours.

The clock stage now gives every clock gate a copy for each region that holds
its registers, before the tree is built (``flow/stages/clock_gates.tcl``). A
region is a pin channel (a gap between two macros of a row that is deeper
than it is wide) or one side of a macro with room on both sides, counted only
where a gate has registers on both of its sides. A copy for a pin channel
stands at the channel's mouth in the row channel, and a copy for a side at the
centre of its registers. The 9 clock gates got 27 copies. The copies have the
same enable and test enable as their original, so the gating is unchanged.
Sign-off's equivalence, which proves clock gates as enables, has not run on
them yet.

The first trial split only the pin channels (18 copies). It left the two entry
gates' trees round the tag macro, and it took 3,395 hold buffers. In a global
route with clock nets on M4 and M5 their registers arrived up to 522.7 ps at
SS against a mean of 392.2 ps.

.. list-table:: Clock at the clock stage, SS, placement estimates
   :header-rows: 1

   * - Run
     - Flip-flops, min / mean / max (ps)
     - Spread (ps)
     - Macro lead (ps)
     - Hold buffers
     - Detour buffers on clock nets
   * - r05, one tree a gate
     - 243.9 / 333.7 / 467.2
     - 223.3
     - 109.8
     - 1,841
     - not counted (134 on all nets)
   * - r09, pin channels only
     - 295.7 / 358.2 / 451.5
     - 155.8
     - 110.4
     - 3,395
     - 28
   * - r09, channels and tag sides
     - 285.8 / 317.9 / 368.3
     - 82.6
     - 96.4
     - 1,216
     - 8

The global route of this tree with clock nets on M4 and M5 alone, as in r05,
took the macro tree's nets round the full M4 of the row channel. The macros'
arrival at SS spread from 255.2 to 413.3 ps, and their lead over the
flip-flops fell from 96.4 to 21.7 ps. The bank's clock nets now route on M2 to
M5. With global-route parasitics the flip-flops then arrive at SS between
308.8 and 461.7 ps (mean 367.6 ps), against 258.8 to 685.0 ps (mean 366.0 ps)
in r05, and the macros lead by 110.2 ps.

Hold after the global route
---------------------------

With global-route parasitics 902 endpoints missed hold before repair, worst
-74.3 ps and -12,285 ps in all (r05: -244.6 ps). The worst is a shift path
between two flip-flops of one clock gate that now sit behind two of its copies
(``check_q[29]`` to ``data_q[249]`` of a write buffer beat), since the chains
are stitched by the original gates at placement. On the capture side the path
also runs through a detour buffer to the original gate, which stayed where
placement put it, beside the tag macro, and whose output takes 92 ps to reach
the root of its own tree. The original should move to the centre of the
registers it keeps, as its copies do.

Hold repair with global-route parasitics ran for ten minutes without a result,
and at the clock stage a hold margin of 40 ps took 5,770 buffers and stopped at
the resizer's buffer limit (RSZ-0060). The route stage therefore repairs setup
only, and the hold misses stand. After setup repair and the incremental route
the worst of SS and FF was -10.2 ps of setup (-39.8 ps in all) and -81.9 ps of
hold (-12,363 ps in all).

Report excerpts are in ``runs/r09_reports/``: the clock arrival at the clock
stage and with global-route parasitics, the clock stage's worst setup path,
and the worst hold path with global-route parasitics. That path comes from a
scratch session on the clock-tree database with the route stage's detours
and global route, whose figures equal the stage's own.

Detailed route
--------------

The global route ended with one gcell of overflow (r05: 34), and the router's
first pass left 11,429 markers (r05: 7,044). The stage now bounds the router at
16 passes and writes a marker report every fifth pass, so that it ends with
whatever is left. Binned in 10 um squares, 1,013 of the 1,127 markers after the
fifth pass lie in one place: x 58 to 66 um and y 40 to 62 um, west of the tag
macro's read port and under the mouth of the second pin channel from the west.
The rest are spread over the south strip (60), the mouth of the fourth channel
(38) and the row channel (29). End-of-line keep-out, shorts and cut spacing on
M2 to M4 make up most of them, and 328 of the 1,013 name a ``tag_row`` net.

Cell density there is 44% (the south area west of the tag holds 52%), so the
crowd is of wires, not cells. The tag macro has 523 pins on its west edge, one
on every M4 track (0.048 um), and its read port faces this corner. Each pin
leaves west on M4 and must change layer within a few microns, where the
vertical wires from the pin channel's mouth also turn into the row channel.
The fix belongs in the floorplan and was not tried in this run: a band in front
of the tag's pin edge kept free of cells, wide enough for staggered escapes,
or the tag turned so that its read port faces the open south area rather than
a channel mouth. The router's passes and their markers were:

::

   pass      0      1      2      3      4      5      6     7     8     9    10    11    12    13    14
   markers  11,429  3,600  3,518  1,905  1,361  1,127  1,060  816   761   580   390   335   259   248   225
   minutes  14.0   13.5    8.4    7.0    4.5    3.6    3.2   3.3   5.1   7.2  10.0  11.7  13.8  12.3  10.6

The passes slow down as the markers gather in that corner: after the tenth
pass, 349 of the 390 markers lie in it. The markers left at the end stand as a miss of
the routing check.

The router's process ended during the 16th pass, at 197 markers, when the
session that ran it closed, and no routed database was written. The same
clock-tree database (the clock stage rerun on the merged flow gave the same
+10.9 ps and +10.0 ps and 18,438 um2) was routed again with ``make
llc_bank-final`` on 8 threads, as run r09b.

Sign-off
--------

The groups that need no layout ran with ``signoff run signoff/llc_bank.toml
--only lock,design,bench,coverage,mutants,size -j 2`` on this run's
synthesized netlist while the router worked.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size
     - pass
     - 19,358 cells of 48,000 planned
   * - bench
     - pass
     - 4 of 4, through the slice bench, 97 lookups and beats per hundred cycles
   * - coverage
     - pass
     - 3 of 3
   * - mutants
     - fail
     - 12 of 30 caught (40%, at least 85%), 2 more proved equivalent

The mutant score is that of the bank's own draw through the slice bench with
the bank's design file running one bench run. With all twelve runs and the new
cases of commits ``4b26fa9`` to ``67dfdfe`` the same draw catches 27 of 30 and
passes.

Not done in this run: the end of the detailed route, fill, extraction, GDS,
the routed bank's views, the whole sign-off run (equivalence of the clock
gate copies included), the routed picture, hold repair after the global route,
the floorplan fix in front of the tag macro, restitching the scan chains by
clock gate copy, and the slice with the routed bank.

Run r09b: the route to the end
------------------------------

The same clock-tree database was routed again on commit ``7a1e256`` (the
bank's scripts unchanged from ``3f53d86``) with ``make llc_bank-final
THREADS=6``, then ``make llc_bank-abstract`` and ``make signoff-bank``. The
router's passes repeated r09's counts exactly and ended the sixteenth pass at
190 markers, in 9,272 s and 7.7 GB for the whole route stage. Fill,
extraction and final timing took 150 s, the stream-out 12 s.

.. list-table:: Run r09b, final timing with extracted parasitics (flow's report)
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst path
   * - SS
     - -35.7
     - -14.4
     - setup: ``reset`` to the syndrome register of read path 0; hold: a
       shift path into write-buffer line 1
   * - FF
     - +177.4
     - -54.8
     - hold: the same shift path

At SS the flip-flops' clock arrives between 290.0 and 453.1 ps and the macros
lead the flip-flops' mean by 116.4 ps (80.0 ps at FF).

The whole sign-off run on this database ended ``SIGNOFF FAIL llc_bank``, 21
groups passed. The failing groups:

.. list-table:: Run r09b, ``make signoff-bank``
   :header-rows: 1

   * - Group
     - Figure
     - Cause
   * - slack
     - setup -35.7 ps at SS (21 endpoints); hold -14.4 / -38.4 / -54.8 ps at
       SS / TT / FF (107, 472 and 625 endpoints)
     - shift paths between flip-flops behind two copies of one clock gate, as
       at global route, and the reset register's fanout at SS
   * - clocks
     - port register skew 88.4 ps at SS against 55.6 ps (4 of 635 registers);
       clock pin transition 189.3 ps at TT against 60 ps (166 of 4,752 pins)
     - the latest port registers are the read path's syndrome registers; the
       slow clock pins are the check-bit registers of write-buffer line 0,
       beat 1
   * - electrical
     - 324 pins over 100 ps at SS, worst 236 ps at a data macro's ``wd_in[54]``
     - long write-data nets to the data macros, and the same clock pins
   * - routing, drc, lvs
     - 190 router markers, 12 deck markers in the 54 windows drawn (M4
       spacing and a bent M4 wire), 24 shorts
     - all in front of the tag macro's read port (x 58 to 66 um, y 40 to
       62 um)
   * - gatesim
     - 24 of 96 netlist runs fail at cycle 3
     - the bench judged ``mesh_rst_n`` before the power-on reset had reached
       it, in runs started from random flip-flop values; a bench fix
       (``e13baf1``) waits four edges
   * - record
     - no row for the bank in ``runs/signoff.csv``
     - the run was made without ``--record``

Passed: lock, size (19,358 of 48,000 cells), structure, design, placement,
crossings, grid, parasitics, corners, equivalence (the clock gate copies
included, with ``scan_enable`` at 0), exceptions, constrained, sdc, power
(73.4 mW, of which 67.1 mW in the macros, an estimate on their typical-only
views), coverage (100% lines and branches), static IR drop (0.50%, 3.5 mV,
with ideal supplies at the M5 pins), bench, rtl, macros and mutants (90% and
90%). Sign-off's timing of the macros rests on their typical-only views, so
every path that touches a macro is an estimate.

The routed bank:

.. image:: ../doc/images/llc_bank_route.png

The hold misses and the tag corner are the subject of run r13, whose flow
was routed as run r15.
