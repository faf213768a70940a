Slice placement at 1.111 ns
===========================

The slice was placed with the bank's abstract (LEF and the SS Liberty view of
the placed bank, ideal clocks) after the top's synthesis with the bank as a
black box, at the slow corner with the SDC's derates and uncertainty, scan
flip-flops and clock gates in. The placement stage runs timing-driven global
placement, electrical repair and legalization; it runs no setup repair.

Run r03 ran the slice's floorplan and placement scripts of commit ``42c5f37``
on the top's netlist synthesized from the working tree between commits
``3047f55`` and ``471ecc1``, part way through the top's throughput changes, in
a scratch folder (``run4``). Run r03b then placed the committed RTL with
``make llc_slice-place`` (commit ``cbb0bc8``) and gave WNS -215.0 ps, TNS
-322,673 ps and hold +16.5 ps, with the feedthrough outputs again worst; its
endpoints were not grouped as below.

::

   worst slack max -218.2
   tns max -405401.5
   worst slack min 16.3
   Design area 219613 um^2 73% utilization.
   place 2187.62 s 5511552 kB

The failing endpoints of that run, grouped (3,000 worst, ``report_checks
-format end`` after ``estimate_parasitics -placement``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ps)
   * - ``ft_ew_out``, ``ft_we_out`` ports
     - 1,014
     - -218.2
   * - writeback buffer registers
     - 492
     - -189.9
   * - bank command registers (``cmd_mask``, ``cmd_tag``, ``cmd_set``, ``cmd_op``)
     - 579
     - -181.7
   * - ``mesh_txdat_flit`` output register
     - 99
     - -178.7
   * - miss-status entry registers
     - 628
     - -148.1
   * - request queue pair bits, crossbar counters
     - 96
     - -100.7

Three causes are seen. The feedthrough registers are not in the middle of
the spine: the fence written for them had no group, which the global placer
ignores, and with a group the placer diverged (GPL-0304). The ``ft_we``
registers sit near the east edge (median x 719 um) and most ``ft_ew``
registers near the west edge (median x 32 um), so one side of each link
crosses about 700 um with about 15 repeaters and arrives at 741 ps against
523 ps. The bank command registers and the txdat register are driven across
the spine from the issue and arbitration logic. The writeback buffers are
loaded from the txdat arbiter's third stage through an AO22 and AO221 chain
strung along the spine with about 100 um of wire between stages. With
zero-length wires the worst path has +216 ps of slack, so distance, not logic
depth, sets the misses. The first needs the registers moved to the middle of
the spine after global placement; the second and third need the RTL to
register the command and return buses once more near the middle of the spine.
The first synthesized top without the throughput changes had placed at
-639 ps, through a 60-level path of the old issue logic.

.. image:: ../doc/images/llc_slice_place.png

The picture shows the two rows of banks about the spine, the mesh strip along
the north edge, and the top's logic drawn to the middle of the spine, where
the issue logic, the feedthrough fence and the clock and reset pins meet.

A trial global route of the same placement (scratch run3, M2 to M7, layer
adjustment 0.25) ended with no overflow after 11 extra iterations, at 17.8%
usage (M2 44%, M4 28%, M6 11%, M7 2%), and WNS -398.7 ps after it. It is not
part of the flow yet.

Not done in this run: setup repair, clock tree, hold at FF.
