Slice placed with the new reset generation
==========================================

Run r45 is the slice's next run after the change to its reset generation
(784eb14, ``rtl/llc_reset.sv``, the only RTL change since the freeze). It
ran ``make llc_slice-place`` with the flow of r35 (the slice's scripts are
unchanged since b0cebda) at 4 threads, beside the bank's runs, and then the
placed database's global route (``scripts/quick_grt.tcl``: two rounds, the
flow's adjustments). The slice was placed twice: on the bank's views from
its clock stage (r45a, ``ABSTRACT_SOURCE=4_cts``), to start before the bank
was routed, and on the final views of run r46 (r45b), the views that r35
and the hand-off use. Only r45b counts for the slice's state.

Synthesis gives 65,812 cells for the top (sign-off's ``size``: passed;
66,275 at the freeze). Both placements stopped their global placement on a
divergence and went back to an earlier iteration at 19% density overflow::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.152309, HPWL increase: 29.023%.
   [WARNING GPL-0999] Revert to iter: 3468 overflow: 0.194 HPWL: 2301655490

.. list-table::
   :header-rows: 1

   * - Item
     - r35 (freeze, r32's bank views)
     - r45a (bank at its clock stage)
     - r45b (r46's final bank views)
   * - placed setup at SS before repair
     - -86.6 ps
     - -331.7 ps
     - -341.8 ps
   * - placed setup at SS after repair, TNS
     - -22.4 ps, -1.1 ns
     - -268.7 ps, -74.8 ns
     - -307.9 ps, -20.0 ns
   * - placed hold at SS
     - +40.5 ps
     - +40.4 ps
     - +40.3 ps
   * - global route overflow (M2, M4, M6)
     - 1,814 (899, 553, 354)
     - 1,627 (811, 577, 235)
     - 2,320 (1,412, 684, 220)
   * - overflowing gcells, of them at x 340 to 400 um
     - 1,137, 989
     - 976, 941
     - 1,099, 963
   * - placement time
     - not kept
     - 3,200 s
     - 3,696 s

The worst placed paths run through the request queue's reservation
(r45a: ``reserve[8]`` to ``reserve[10]``; r45b: a miss-status lookup
result, ``u_mshr.g_status[0].result_hit``, to ``reserve[1]``), with
repair's buffers on wires of 40 to 70 ps each between the spine's
halves. The overflow stays at the feedthrough column, as in r35, and
moves by some hundreds between placements: r45a and r45b differ only in
the bank's views.

Not analysed: whether r35's placement diverged too (its log is not kept)
and why the placed setup is about 250 ps worse than r35's on the same
scripts. Not run: the clock stage, the route and the slice's sign-off,
since the global route overflows. The picture is r45b's placement
(``r45_slice_place.png``).
