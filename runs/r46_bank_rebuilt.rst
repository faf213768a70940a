Bank A0 rebuilt from the repository
===================================

Run r46 built the bank from its RTL to its views with ``make llc_bank-final
llc_bank-abstract`` in a new checkout of 3546a1d on a replaced machine, with
an empty build folder, at 4 threads, and then ran ``make signoff-bank`` on
the result (6 jobs, main at a9280fe, whose changes to the top's RTL, the
testbench and the documents leave every stamp of the bank's stages as it
was). It asks whether the signed-off database of run r42 comes back from
the committed files alone.

Every stage gave the figures of runs r34 and r42:

.. list-table::
   :header-rows: 1

   * - Item
     - r42 (r34's route)
     - r46
   * - detailed route, passes to no marker
     - 12
     - 12 (9,594 after pass 1), 1,652 s
   * - ECO rounds: added, resized, moved
     - 83 / 1 / 2, 58 / 0 / 0, 4 / 0 / 0
     - the same
   * - ECO rounds: nets routed again, markers left
     - 165 / 2, 80 / 1, 7 / 0
     - the same, 1,666 s, 1,400 s and 1,061 s
   * - sign-off setup at SS, hold at FF
     - +17.7 ps, +2.8 ps
     - +17.7 ps, +2.8 ps
   * - IR drop, power (estimates)
     - 0.45%, 73.6 mW
     - 0.45%, 73.6 mW
   * - port skew at SS, clock pins at TT
     - 24.8 ps, 36.4 ps
     - 24.8 ps, 36.4 ps
   * - sign-off verdict
     - SIGNOFF PASS, 27 groups (lock in a run of its own)
     - SIGNOFF PASS, 29 groups, lock and record among them

The whole build took 6,196 s of tool time at 4 threads beside other runs
(synthesis to the clock tree 219 s, route 1,652 s, the three ECO rounds with
their extractions 4,159 s). On the earlier machine r34's route took 3,157 s
and r42's rounds 8,246 s.

The sign-off run was not made with ``--record``, since its figures equal
those that ``runs/signoff.csv`` already holds from r42. Its ``record``
group held it to them and passed.

Hold repair in the third round
------------------------------

The third round's log shows its hold repair at work with nothing to show
for it::

   [INFO RSZ-0046] Found 7 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   2.940 |   0.000 | u_write_buffer.g_line[0].g_beat[0].data_q[50]$_DFF_P_/D
       final |       0 |       0 |            0 |    +0.0% |   6.845 |   0.000 | u_write_buffer.g_line[0].g_beat[0].data_q[57]$_DFF_P_/D

Scratch copies of the round's script, run on r46's ``5_3_eco`` database
and SPEF with the round's settings and stopped after its hold repair, read
hold at 2.94 ps after ``repair_design`` and after setup repair, and 6.84 ps
after the hold repair, while setup (+17.61 ps) and the capacitance of a
net on the path stayed as they were, and no cell but the round's four
slew buffers was new. The same ``repair_timing -hold -hold_margin 6``, run
alone on the same database and SPEF without the round's earlier steps,
inserted 7 ``BUFx2`` buffers and reached the same 6.845 ps, with the
platform's wire estimate and with the round's estimate scaled 2.29 times
alike, and with the round's dont-use list. The routed
database then reads +2.8 ps at FF. Which of the round's earlier steps
leaves the hold repair judging the paths met is not yet found.
