A pool of four line buffers for the eight miss-status entries
===============================================================

After the placements of runs r20, r21, r28, r30, r35 and r36 had each
overflowed the global route at the spine's centre, run r39 tried the
storage redesign: the miss-status table's eight entries share a pool of
four 64-byte line buffers in place of one buffer each. An entry takes a
buffer before its memory read or its victim grant goes out, waits in the
table (still taking merges) while none is free, and a retiring entry hands
its buffer to the oldest waiting entry. The rxdat credits stay at 4, and
the transaction number still names the entry, which keeps a one-hot map
of its buffer. The change, with its bench cases and model, is kept as
``r39_line_buffer_pool.patch`` (``git apply`` on this commit's parent
tree; the specification's text for it is summarised in the design review,
rows PR-1 to PR-11).

Function
--------

``make bench`` (Verilator, 4 jobs) on the pool's RTL::

   design 14 of 14, bench 15 of 15, coverage 99.8% lines and 99.65% branches
   mutants 29 of 30 (control 19 of 20), each with one proved equivalent
   hit latency 11 cycles, workload 90, 90, 90 per hundred cycles (96 before)

``make model`` ended within its limit only after the pipeline model was
cut (370,683 states in 143 s at four threads); its fault runs with the
rules ``BUFFER_BEFORE_SOLICIT`` and ``RELEASE_AT_RETIRE`` switched off each
found their error. A copy of the RTL that picks waiting entries by entry
number failed the new case ``line_buffer_wait.case``; a copy that hands a
buffer on one cycle early was caught by nothing but the workload's bar.

Layout
------

Synthesis counted 59,756 cells and 10,954 registers (RTL of 5c65642:
66,283 and 12,938). The slice was placed with the flow of ``f67c235``
(4 threads, 5,855 s beside two bank runs) on the bank views of run r32.
Placed setup was -162.6 ps at SS (TNS -26,270.4 ps) after 1,128 s of
repair, against -22.4 ps in run r35, and hold +39.4 ps.

The placed database's global route (``r39_reports/grt_layers.txt``)::

   M2   51.50%   overflow 466   (r35: 899)
   M4   35.70%   overflow 228   (r35: 553)
   M6   14.38%   overflow  96   (r35: 354)
   total         overflow 790   (r35: 1,814)

Of the 442 overflowing gcells, 404 lie between x 360 and 380 um, the
feedthrough column at the die's centre line, as in run r35.

Findings
--------

- Halving the line storage took 56% off the overflow, but the overflow
  stays where the feedthrough registers stand, so the storage is not its
  cause. The placement is not routable either.
- Setup got 140 ps worse at placement, and the workload fell to exactly
  its bar of 90.
- The independent review of the changed plan found two faults of high
  severity (design review PR-1 and PR-2): at most four memory reads can
  be outstanding where the specification promises eight outstanding
  misses, and the workload's margin depends on memory and core latencies
  that the plan does not state. It also found two possible deadlocks
  (PR-3, PR-4) that the plan had to rule out.
- The pool is therefore not adopted. The RTL stays at the freeze of
  5c65642, with one line buffer per entry, and the slice's routing stays
  open in ``signoff/pending`` with run r35's figures.
- Not run on this placement: the clock stage, the route and sign-off.

.. list-table:: Run r39 against run r35
   :header-rows: 1

   * - Figure
     - r35 (one buffer per entry)
     - r39 (pool of four)
   * - synthesized cells, registers
     - 66,283, 12,938
     - 59,756, 10,954
   * - placed setup WNS, SS
     - -22.4 ps
     - -162.6 ps
   * - global-route overflow, placed
     - 1,814
     - 790
   * - overflowing gcells at x 360 to 380 um
     - 836 of 1,137
     - 404 of 442
   * - workload, per hundred cycles
     - 96
     - 90
