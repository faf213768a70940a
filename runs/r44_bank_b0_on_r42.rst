B0 ECO of the bank on its signed-off A0 database
================================================

Run r44 runs the bank's B0 ECO (``make llc_bank-b0``, 4 threads) with the
flow of ``46f5c3e`` on the A0 database of run r42, which passed sign-off.
The B0 stamps start from that database, so r40's B0 (on r34) no longer
applies. The first attempt of the ECO stage stopped in its change report
with ``wrong # args`` from ``dict for``, after its global route; the report
now walks its dictionaries as lists, and the second attempt ran through.

The first round's change report (``build/b0/llc_bank/reports/eco.changes.rpt``)::

   slack before, SS: setup 17.7 ps, hold 16.7 ps (B0 constraints, extracted parasitics of the start)
   slack before, FF: setup 191.0 ps, hold -2.2 ps (B0 constraints, extracted parasitics of the start)
   slew violations before: 905
   added: 1059        (728 long-wire repeaters, 310 load buffers, 11 detours, 10 hold buffers)
   resized: 19
   swapped: 3
   moved: 8 (0.03% of 27132 cells)
   removed: 0
   nets routed again globally: 1849
   hold buffers: 1154 (10 added in B0), 84.1 um2 (0.7 um2 in B0) of 4375.1 um2 of cells, 1.92%

The stage took 344 s. Against r40's first round on r34 (1,167 added, 14
moved, 1,148 transitions over 75 ps before), the A0 database of r42 starts
with 905 pins over the B0 limit and needs 108 fewer cells. Its hold at FF
misses the B0 uncertainty of 10 ps by 2.2 ps before repair, where r34 had
+3.0 ps.

The run ended when its machine was replaced, in the first round's detailed
route after pass 3 (13,635, 2,106 and 13,662 violations), so its route, the
second round and the B0 sign-off were not made. Run r47 repeats it on the
rebuilt A0 database of run r46.
