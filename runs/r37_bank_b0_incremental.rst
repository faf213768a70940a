B0 ECO of the bank with only its touched nets routed again
==========================================================

Run r37 ran the bank's B0 ECO (``make llc_bank-b0``, 4 threads) on the
routed A0 database of run r34 with the flow of ``21aa02a``: the ECO
removes the wires of the nets that it touches and the rest keep their A0
wires, and each detailed-route attempt runs in a session of its own from
the ECO's database as written (``flow/stages/eco_detail.tcl``). Run r37b
repeated it with the flow of ``94224d1``, which legalizes repair's
repeaters and gives nets between channels a detour buffer before the
incremental global route, and reads the level's own global-route regions
at the macro corners.

The ECO's change report (``build/b0/llc_bank/reports/eco.changes.rpt``,
r37)::

   A0 slack SS: setup 33.9 ps, hold 17.7 ps (B0 constraints, A0 parasitics)
   A0 slack FF: setup 186.4 ps, hold 3.0 ps (B0 constraints, A0 parasitics)
   slew violations before: 1148
   added: 1142        (826 long-wire repeaters, 316 load buffers)
   resized: 45
   swapped: 0
   moved: 9 (0.03% of 26987 cells)
   removed: 0
   nets routed again globally: 2038
   hold buffers: 1143 (0 added in B0), 83.3 um2 of 4336.1 um2 of cells, 1.92%

With hold at +3.0 ps at FF under the B0 uncertainty of 10 ps, the ECO adds
no hold buffer; every addition is transition repair to the B0 limit of
75 ps with a 10 ps margin. r37b added 1,156 cells (12 of them detour
buffers), resized 47 and moved 11.

Detailed route, markers after each pass:

- r37, attempt 1: 26,663, 3,065, then DRT-1231 at
  ``u_plru.tree[8][1]/SE``, an unchanged flip-flop; attempt 2, in a new
  session with that cell's nets routed again as well: 26,731, 3,072,
  2,365, 1,720, 1,587, 1,499, 1,433, 1,348, 1,308, 1,246 after pass 11,
  about 7 minutes a pass beside other runs. After pass 5, 1,434 of the
  1,499 markers were M4 shorts, with the data macros' obstructions and
  the supply straps in the data row (y 60 to 100 um).
- r37b: 28,380 after its first pass.

Both runs were still routing when this record was written; neither
reached the final stage, the views or sign-off. The retry in a new session
worked: the second attempt routed past the pass where the first stopped.

Findings
--------

- The B0 figures cost the bank no hold buffer and 1,142 repeaters; the
  2% move and 10% hold-buffer bounds are far from binding.
- The incremental route keeps 95% of the wires but converges slowly: the
  new repeaters stand in the data row between macros, and their nets'
  routes cross the macros' M4. Whether r37b's detours cure that was not
  known at the end of the session.
