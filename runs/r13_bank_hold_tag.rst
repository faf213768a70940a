Bank scan restitch and the tag macro's corner
=============================================

Run r13 took the bank of run r09 through placement, the clock stage and the
route stage with ``ROUTE_ITERATIONS=3`` (three passes of the detailed router),
on 4 threads, from the synthesized netlist and floorplan of r09. It tried
changes against r09's misses after global route: hold on shift paths between
copies of one clock gate, the crowd of detailed-route markers west of the
tag macro's read port, and clock nets detoured by the global router. Trials
r13a to r13c were stopped once ``5_1_grt.odb`` was written. Neither fill, extraction, the routed views nor
sign-off ran. Figures at global route are after setup repair and the
incremental route, as the stage writes them before ``5_1_grt.odb``.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Change
     - Commit
   * - r13a
     - chains restitched by leaf of the clock tree
     - not kept
   * - r13b
     - r13a, and the tag macro 4.32 um lower
     - not kept
   * - r13c
     - chains restitched by clock gate copy
     - ``083368e``
   * - r13d
     - r13c, and the channel over the tag and the area in front of its read
       port kept thin at global placement
     - ``80827db``
   * - r13e
     - r13d, with detour waypoints inside the core and hold repair at global
       route
     - ``7ea4fb6``

Scan chains
-----------

The chains are stitched at placement, clock gate by clock gate, before the
clock stage gives the gates their copies by region. Neighbours of one gate can
then sit behind two copies, and in r09 the worst hold path after global route
was such a shift path (-74.3 ps). The clock stage now takes the bank's chains
apart once the tree is built and stitches them again
(``flow/stages/scan_stitch.tcl``, sourced a second time). Within each copy
the placement order stands, the copies follow each other by the mean
position of their flip-flops in that order, and the four chains of 1,188 are
cut as before, with no chain ending on a synchronizer's first stage. The
buffers that served only the old links are removed (61 in r13c, 73 in r13d).

Trial r13a ordered the flip-flops by leaf of the tree instead. Chain wire
rose from 16,224 to 18,146 um, and the global route went from 1 gcell of
overflow to 113, with clock nets pushed through the tag macro. The order by
copy (r13c) costs 16,651 um.

With the restitch, 12 of 535 hold misses at global route lie on scan inputs
(r13c). The rest are functional paths, and the worst are shift paths between
two leaves of one gate copy: their capture clock runs late because the global
router takes clock nets round the tag macro. In r13c the leaf net of one write-buffer gate
had its driver west of the tag and eleven sinks in the row channel over it,
and was routed under the tag and back up. Its wire took 169 ps at FF.

Tag corner
----------

The markers of r09 (1,006 of 1,127 after its sixth pass) lie in front of
the top quarter of the tag's pin edge, where the 256 read outputs leave on
every M4 track, and at the mouth of the second pin channel, just above. The
row channel over the tag is 4.32 um deep and is the only way between the
bank's two halves under the data row. In r09 the cells there were 44 to 52%
dense in front of the read port and 58 to 68% in the row channel at the
mouth, and 1,229 signal nets and 243 tag nets had global-route guides in the
window. End-of-line keep-out, shorts and cut spacing on M2 to M4 make up most
markers.

Trial r13b lowered the tag by 4.32 um, which doubles the channel over it and
narrows the strip under it by the same amount. Global route then overflowed
by 7,509 gcells, most of them nets routed across the tag and the data macros
above it, so the strip under the tag carries as much of the traffic as the
channel over it.

Trial r13d keeps the macros in place and adds two partial blockages to the
floorplan: the channel over the tag at 10% and a band 6.48 um wide in front
of the read port, from its lowest pin up to the data row, at 25%. Global
placement honours them, and they are lifted before legalization, as the
existing half-density bands are, so tapcell and the rows are unchanged
(the hard blockage of an earlier trial cut rows and failed legalization).

.. list-table:: Global and detailed route
   :header-rows: 1

   * - Figure
     - r09
     - r13c
     - r13d
     - r13e
   * - placement setup / hold, SS (ps)
     - +22.1 / +11.2
     - +22.1 / +11.2
     - +55.4 / +18.8
     - +55.4 / +18.8
   * - clock stage hold buffers
     - 1,216
     - 1,180
     - 932
     - 931
   * - global route overflow (gcells)
     - 1
     - 43
     - 0
     - 0
   * - global route wire (um)
     - 334,630
     - 337,641
     - 327,689
     - 323,426
   * - hold misses before repair, at scan inputs
     - 902, not counted
     - 1,150, 12
     - 358, 13
     - 177, 4
   * - flip-flop clock at SS before repair, min / mean / max (ps)
     - 308.8 / 367.6 / 461.7
     - 308.3 / 361.5 / 511.8
     - 299.9 / 349.0 / 512.9
     - 296.5 / 342.7 / 436.4
   * - setup after repair, SS (ps)
     - -10.2
     - -5.8
     - -5.0
     - +12.7
   * - hold after repair, FF (ps)
     - -81.9
     - -133.4
     - -140.0
     - +7.8
   * - hold misses after repair, at scan inputs
     - not counted
     - 535, 12
     - 361, 13
     - 0
   * - hold total after repair, FF (ps)
     - -12,363
     - -6,079
     - -13,730
     - 0
   * - markers after passes 1, 2, 3
     - 11,429 / 3,600 / 3,518
     - not routed
     - 9,665 / 1,902 / 1,919
     - 9,390 / 1,935 / 1,715
   * - markers in x 58-66, y 40-62
     - 1,006 after pass 6
     - not routed
     - 457 after pass 2, 559 after pass 3
     - 405 after pass 2, 482 after pass 3

Setup and hold after repair are those of ``5_1_grt.odb``, at the corner named.
In r09, r13c and r13d the route stage repaired setup only.

The passes of r13e took 11.5, 11.3 and 7.5 minutes (r09: 14.0, 13.5 and
8.4). Fewer than a third of the markers lie in r09's window. The rest of the
crowd moved west of the thinned band, to x 50 to 60 um and y 40 to 50 um,
where the read data's loads now stand. Counted in 10 um squares (lower left
corner in um):

::

   r13d route.drc.rpt-1.rpt  1902 markers, window 457
     (50, 40) 267   (50, 50) 136   (60, 50) 119   (20, 50) 88   (60, 40) 83
   r13d route.drc.rpt-2.rpt  1919 markers, window 559
   r13e route.drc.rpt-1.rpt  1935 markers, window 405
     (50, 40) 236   (50, 50) 222   (60, 50) 110   (60, 40) 81   (20, 50) 77
   r13e route.drc.rpt-2.rpt  1715 markers, window 482
     (50, 40) 241   (60, 40) 204   (140, 60) 149  (60, 50) 142   (50, 50) 82

Detours and hold repair
-----------------------

In r13d the worst hold paths after global route ended behind the gate copies
of the read path's line gate in the second pin channel. The copy's clock
input came from a leaf of the register tree in the first channel through
four detour buffers at the top of that channel, and took 154 ps at FF from
the last of them. ``flow/stages/detours.tcl`` offered waypoints a micron
beyond every macro edge, and the data row is flush with the core's north
edge, so a waypoint above the row lay outside the core. The clock stage
timed such a net as a short path over the data row, and the global router,
which cannot pass there, took it up its channel to the buffer, back down,
along the row channel and up the other channel. Waypoints outside the core
are now skipped (r13e), and the clock stage added 108 detour buffers instead
of 172.

The route stage now repairs hold after setup with global-route parasitics.
With the clock nets no longer sent round, 177 endpoints missed hold before
repair (r13d: 358), and the repair took 233 s and 69 buffers.

::

   slack SS: setup -8.2 ps, hold -1.1 ps, hold total -1.1 ps       before repair
   slack FF: setup 180.2 ps, hold -23.8 ps, hold total -1474.7 ps
   repair_timing -hold: 233 s
   slack SS: setup 12.7 ps, hold 27.8 ps, hold total 0.0 ps       after repair
   slack FF: setup 180.2 ps, hold 7.8 ps, hold total 0.0 ps
   hold misses: 0 at scan inputs, 0 at other endpoints

Checks
------

``scripts/check_floorplan.tcl`` passed on the placed bank of r13e and on its
``5_1_grt.odb`` (19 passed, 1 skipped: the slice's own chains, on the
slice's floorplan database of the main build, with the bank abstract of that
build), and the bad case was rejected. In a scratch session on
``5_1_grt.odb``, each chain traced from ``scan_in[k]`` runs through 1,188 flip-flops to ``scan_out[k]`` in the
order of ``scan_chains.tsv``, and none ends on the one flip-flop whose data
input comes straight from an input port.

Not met and not run
-------------------

The detailed router ran three passes only, so no routed database, final
marker count, fill, extraction, routed views or sign-off exist for r13, and
the markers at x 50 to 66 um in front of the tag's read port are not
cleared. Hold at global route is met only with the route stage's own hold
repair. Scan shift through the restitched chains was not simulated, and
sign-off's equivalence has not run on the clock gate copies. Setup and hold
figures rest on the SRAMs' typical-only views and are estimates.
