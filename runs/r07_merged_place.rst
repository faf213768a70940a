Placement of the merged design
==============================

Run r07 placed both levels with ``make llc_slice-place`` on commit
``831732a``: the RTL with the bank's tag-error status and scrub, the protocol
changes of the second review (set hash, memory write grant, miss-status
reservation, error outcomes), the spine register stage and the placement
scripts of run r04b. The flow's scan stitching was merged afterwards
(commit ``f023bd3``) and is not in this run.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Run time
   * - bank
     - +78.5
     - 0
     - +3.2
     - 242 s
   * - slice
     - -85.0
     - -39,100
     - +14.9
     - 4,995 s, 5.5 GB

::

   worst slack max -85.0
   tns max -39099.7
   worst slack min 14.9
   Design area 219006 um^2 73% utilization.
   repair_timing: 2770 s

Setup repair started at -162.7 ps on 1,994 endpoints (r04b: -116.7 ps) and
took 2,770 s against about 900 s in r04b. The slice is 45 ps short of the
-56 ps bar and 69 ps worse than r04b, whose RTL lacked the protocol changes.
The 20 worst paths fall in three groups:

- ``u_txdat_arb.stage3`` to the ``mesh_txdat_flit`` register (-85.0 ps): the
  column merge of the bank returns is an AO22 and AO221 chain strung along the
  spine, and the merged design ORs the failed-read and poisoned-writeback
  error bits into the flit in front of the port register.
- ``queue_valid`` to ``u_mshr.serve_stage1``, ``serve_count`` and
  ``u_txdat_arb.stage1`` (-70.4 ps): a read that fails on a tag error is
  served through its queue entry, which adds the queue's sixteen entries to
  the serve arbiter's inputs.
- ``u_mshr.g_entry[*].entry_live`` to ``u_mshr.held_status`` (-66.2 ps): the
  allocation decision now also checks the reservation's holder.

The first group was already the worst after r04b (-4.4 ps). The fixes are in
the RTL: register the failed-read beats' selection a cycle earlier, and build
the column merge as a tree per spine half with a register near the middle of
the spine. Not done in this run: clock tree, hold at FF, routing.

.. image:: ../doc/images/llc_slice_place.png
