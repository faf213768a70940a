Bank routed on the restitched chains
====================================

Run r15 routed the bank on the flow of run r13e, merged as ``f07f4e1``:
chains restitched by clock gate copy at the clock stage, partial blockages in
front of the tag macro's read port, detour waypoints inside the core, and
hold repair with global-route parasitics. ``make llc_bank-final THREADS=6``
ran the clock stage again (the route and clock stage scripts had changed),
then the route, fill, extraction and stream-out. The views
(``make llc_bank-abstract``, one session a corner) and the whole sign-off run
(``make signoff-bank SIGNOFF_RECORD=--record``) followed on ``b43792d``,
whose bank scripts and RTL are those of ``f07f4e1``.

Route
-----

The global route had no overflow. Its repair inserted 359 buffers for
transition and 69 for hold, in 273 s for hold::

   worst slack max -8.2
   worst slack min -23.8
   [INFO RSZ-0032] Inserted 69 hold buffers.
   repair_timing -hold: 273 s
   worst slack max 12.7
   worst slack min 7.8

The detailed router fell below 100 markers at pass 8 (r09b: 761) and ended
pass 16 at 14, in 60 minutes of the stage's
73 (4,356 s, 7.3 GB; r09b: 9,272 s)::

   pass     0     1     2    3    4    5    6    7   8   9  10  11  12  13  14  15  16
   r15   9,390 1,935 1,715 474  310  182  129  104  97  97  66  44  43  43  15  15  14

None of the 14 is at the tag corner. All lie where a wire meets a data
macro's edge (M2 to M4 spacing, end-of-line keep-out, two shorts), at
x 26.8, 113.9 and 147.4 um.

Sign-off
--------

``SIGNOFF FAIL llc_bank``, 22 groups passed, DRC among them (no marker in the
54 windows drawn), with the figures recorded in ``runs/signoff.csv``.

.. list-table:: Run r15 against run r09b, sign-off figures
   :header-rows: 1

   * - Figure
     - r09b
     - r15
   * - setup WNS, SS (endpoints missing)
     - -35.7 ps (21)
     - -1.1 ps (1), the tag macro's ``rd_out[98]`` to the check-bit macro's
       ``addr_in[1]``, an estimate on the macros' typical views
   * - hold WNS, FF (endpoints missing)
     - -54.8 ps (625)
     - -0.9 ps (1), ``beat_data[14]`` to a write-buffer line register
   * - hold at the 1,527 macro inputs, FF (``make macro-hold``)
     - +20.2 ps
     - +20.6 ps
   * - router markers / deck markers / LVS shorts
     - 190 / 12 / 24
     - 14 / 0 / 2
   * - clock pin transition, TT (limit 60 ps)
     - 189.3 ps, 166 pins
     - 200.0 ps, 105 pins, all in write-buffer line 0
   * - port register skew, SS (limit 55.6 ps)
     - 88.4 ps, 4 registers
     - 80.2 ps, 1 register (write-buffer line 0)
   * - pins over 100 ps of transition, SS
     - 324
     - 293, worst 238 ps at a data macro's ``wd_in[52]``
   * - static IR drop, ideal supplies at the M5 pins
     - 0.50%
     - 0.37% (2.6 mV)
   * - power (estimate, typical-only macro views)
     - 73.4 mW
     - 73.4 mW, 67.1 mW of it in the macros
   * - gate-level runs
     - 24 of 96 failed (bench's reset check); 24 of 24 items pass with
       ``e13baf1`` and ``b58c7ba``
     - failed on a check in the slice RTL; 24 of 24 items pass with
       ``b58c7ba``

The 105 slow clock pins all belong to registers of write-buffer line 0. A
look at the worst one after this run shows its leaf net
(``clknet_3_7__leaf_...g_line[0].g_beat[0].slot_clk``): one BUFx12f drives 14
flip-flops spread over x 70.6 to 124.8 um and y 5.9 to 61.0 um, across the
tag macro, so the leaf clusters of this gated branch are far wider than the
tree's cluster diameter. The worst transitions at the data macros are on
their write data, whose nets have not been read yet. The remaining setup and
hold misses are within 1.2 ps.

At SS the flip-flops' clock arrives between 286.3 and 426.2 ps (139.9 ps of
spread), and the macros lead the flip-flops' mean by 93.6 ps (61.9 ps at
FF). The bank's standard cells take 4,195.9 um2 and its macros 14,196.4 um2
of a 174.528 x 146.34 um die.

The gate-level runs failed on the slice RTL's merge-flag check
(``merge_open_match``), which checked before the first reset had reached
the miss-status table in runs started from random flip-flop values. The
check is armed from the first reset since ``b58c7ba``. The gate-level group
run again on this bank's netlists with that RTL (``signoff run
signoff/llc_bank.toml --only gatesim``) passed 24 of 24 items, as it did on
the netlists of r09b.

The bank's scan shift (``make scan-shift``, Icarus, on sign-off's final
netlist) passed: 4 chains of 1,188 flip-flops, 1,444 shift cycles. The SLVT
share is 0 of 26,733 cells.
