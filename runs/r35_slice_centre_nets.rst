What crosses the slice's centre column
======================================

Run r35 placed the slice with the flow of ``b0cebda`` (the placement of run
r30: feedthrough registers in the spine's lower half at the centre line),
RTL ``5c65642``, on the views of the bank of run r32 (whose LEF equals the
other banks' of this day), at 4 threads beside three bank runs. It asks
which nets fill the gcells that overflow at the centre, since the change
of run r30 moved the overflow without clearing it.

Placement: setup -86.6 ps before repair after legalization, repair 977 s,
then setup -22.4 ps (TNS -1,053.7 ps) and hold +40.5 ps at SS. The bank's
views differ from r30's, whose placement read +3.9 ps.

The placed database's global route (``scripts/quick_grt.tcl``: two rounds
against overflow, the flow's adjustments) read (``r35_reports/grt_layers.txt``)::

   M2   50.41%   overflow 899
   M4   38.56%   overflow 553
   M6   16.27%   overflow 354
   total         overflow 1,814 (r30: 2,951)

Of the 1,137 overflowing gcells, 836 lie between x 360 and 380 um and 989
between 340 and 400, over y 160 to 280 um (the spine's whole height), and
all are horizontal, one or two tracks over each.

The 6,020 nets through the gcells at x 340 to 400 were traced back through
buffers to the register or port that drives them and forward to what they
reach (``scripts/congestion_nets.py``, ``scripts/congestion_classify.tcl``;
the 30 largest groups in ``r35_reports/centre_nets.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
   * - unnamed logic to unnamed logic
     - 1,732
   * - the request queue's addresses (``queue_address``, ``u_req_queue.wb_address``, ``request_address``, ``load_queue``, ``mshr_address``) into their compare logic
     - 1,202
   * - feedthrough links and their scan hops (``ft_*``)
     - 1,142
   * - rxdat flit into the line buffers
     - 207
   * - miss-status line buffers and read ports
     - 356
   * - txdat flit to its ports
     - 188
   * - write-data bus to the banks
     - 259

The address registers were unseeded: ``queue_address`` (608, 16 entries of
38 bits) stood at x 320 to 482 um, ``mshr_address`` (304) at 321 to 506,
``u_req_queue.wb_address`` (114) at 414 to 467, so the compares between
them, a cross of 16 queue entries against 8 miss-status and 3 writeback
addresses, sat on the feedthrough column.

Findings
--------

- The compares of the request queue's addresses are the largest named
  group in the centre's overflow, next to the feedthrough itself. Run r36
  seeds their registers west of the column.
- The feedthrough's one register stage cannot leave the centre: each half
  of a link is about 368 um, and run r20 missed ``ft_ew_out[60]`` by 1.9 ps
  at the centre. At the budget of 555 ps outside the slice, either half has
  about 520 ps inside for clock-to-output or setup, uncertainty and wire,
  so a stage moved off the centre lengthens one half past it. Run r30's
  record said otherwise; that idea is dropped.
- Not run: clock stage, route and sign-off on this placement.
