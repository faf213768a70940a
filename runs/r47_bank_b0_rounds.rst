Bank B0 on the rebuilt A0 database
==================================

Run r47 repeats run r44, the bank's B0 ECO (``make llc_bank-b0``, 4
threads), on the rebuilt A0 database of run r46, which equals r42's. Its
first round's ECO stage reported what r44's did (1,059 added, 19 resized,
3 swapped, 8 moved, hold buffers 1.92%).

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Route
     - After the route, flow's extraction
   * - 1, on the A0 database
     - 1,059 added, 19 resized, 3 swapped, 8 moved; 1,849 nets routed again
     - 62 markers after 19 passes (13,635 after pass 1), 2,813 s
     - setup -43.3 ps at SS, hold +2.7 ps at FF, 77 pins over 75 ps
   * - 2, on round 1's extraction
     - 95 added, 6 resized, 5 swapped, 2 moved; 226 nets
     - 4 markers after 17 passes (3,482 after pass 1), 1,830 s
     - setup -9.6 ps, hold +2.9 ps, 54 pins over 75 ps
   * - 3, on round 2's extraction (trial, 14d1380)
     - 151 added, 52 resized, 72 swapped, 23 moved; 304 nets
     - 231 violations after 13 passes (2,745 after pass 1), stopped
     - not reached

The sign-off run on round 2's database (``make signoff-bank-b0``, 8 jobs)
ended SIGNOFF FAIL with 24 groups passed:

- ``lvs`` failed only because its pending row (three shorts of r40) no
  longer applies: the layout is LVS clean.
- ``drc`` failed on 4 markers of rule M4.S.1 at (59.42, 58.30) and (59.62,
  60.22) um, which no pending row covered, the router's M4 spacing markers
  beside the power straps left of data macro ``g_half[0].g_column[2]``.
- ``routing`` (4 markers: 3 on M4 there, 1 on M2 at the tag macro),
  ``slack`` (setup -9.6 ps on 3 endpoints, ``_35544_/QN`` to
  ``sts_victim_tag[1]``), ``electrical`` (54 pins over 75 ps at SS, worst
  206.3 ps at ``place8442/A``) and ``record`` were open.

With the pending rows brought up to date (LVS row removed, DRC row added),
``signoff run signoff/llc_bank_b0.toml --only
lvs,drc,routing,slack,electrical,record`` read ``lvs`` PASS and the other
five OPEN.

The worst load, ``place8442/A``, is driven by ``detour_392``, a buffer that
round 2 added round a macro and sized for the wire estimate; routed, its
net read 206 ps. Round 2 took the platform's estimate for its new nets,
while the A0 rounds after the first scale it by the longest detour of the
round before (``flow/stages/eco_detour.py``). A third round was therefore
added to the B0 flow, which repairs on round 2's extraction and scales its
estimate the same way (2.52 times, from the 58 nets of 20 um or more behind
round 2's new cells).

The third round's estimate made it change far more than round 2 had (72
Vt swaps, 52 resizes), and its route, at 231 violations after 13 passes and
falling by a few a pass, would not reach round 2's 4 within its 16 passes.
It was stopped, and the B0 flow went back to two rounds (01a8c44); the
rule stays at 14d1380. The B0 database is round 2's.

Own checks on it: hold buffers 1.92% of the cell area (``make hold-buffers
LEVELS=llc_bank``), the B0 hold uncertainty and transition limit in both
modes (``make b0-constraints LEVELS=llc_bank``), and SLVT 117 of 28,286
cells, 0.41% (``make slvt-share LEVELS=llc_bank SLVT_BUILD=build/b0``), each
passed with its bad case rejected.

Not run: a fix for the four M4 and M2 spacing markers, the B0 hand-off
views, and anything at the slice's B0, which waits for a routed A0 slice.
