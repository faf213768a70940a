Bank clock paths against the 75 ps clock-path limit
===================================================

The bank's constraints hold every pin to 100 ps of transition and every pin
on a clock path to 75 ps (``set_max_transition -clock_path 75`` in
``constraints/llc_bank.ports.sdc``, the specification's clock transition in
both revisions). Sign-off's electrical group and the timer's own slew report
(``report_check_types -max_slew``) judge clock pins against the 100 ps only:
run r46's sign-off passed its electrical group on the database that r50
rebuilt, with the pins below over 75 ps, and on r50's clock-stage database,
with the platform's wire estimate, the timer listed ``clkbuf_leaf_4_clk/A``
at 112.9 ps against a limit of 100.0 ps. The bank's ECO stage checks the
clock nets' loads against 90 ps at SS, the design's limit less a margin.

The project's own check
-----------------------

``make clock-transition`` (``scripts/clock_transition.tcl``) reads each
level's final database with its SPEF, the constraints of each mode and the
libraries of one corner in a session of its own, takes the clock-path limit
as the timer holds it (its ``write_sdc``), and lists every pin of every net
in the timer's clock network, drivers, loads and clock ports, whose
transition is over it. It fails on a missing file, a clock without a
clock-path limit, an unparsed limit, an empty clock network or a pin
without a transition. Its bad case (``tests/cases/clock_transition_bad``,
also in CI) is one ``BUFx2`` that drives 24 clock pins at 80.95 ps at SS,
under the design's limit and over the clock-path limit; the check rejects
it with 25 pins over.

Run r50: the A0 bank rebuilt at 6bcf7d3
---------------------------------------

``make llc_bank-final llc_bank-abstract`` in a new checkout of 6bcf7d3 on a
replaced machine, at 4 threads, gave every figure of runs r42 and r46:
9,594 violations after the route's first pass and none after its twelfth,
the three ECO rounds as in r46, setup +17.7 ps at SS and hold +2.8 ps at FF
in the final stage. The check on its final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins over 75 ps (both modes)
     - Worst
   * - SS
     - 7 of 6,029
     - ``clkbuf_leaf_12_clk/A`` 90.66 ps, ``clkbuf_leaf_4_clk/A`` 86.08,
       ``clkbuf_leaf_16_clk_regs/A`` 85.30, ``clkbuf_leaf_11_clk/A`` 83.95,
       ``clkbuf_leaf_13_clk/A`` 82.74, ``clkbuf_leaf_17_clk_regs/A`` 82.67,
       ``clkbuf_leaf_15_clk_regs/A`` 77.97
   * - TT
     - 3
     - ``clkbuf_leaf_12_clk/A`` 83.54 ps, ``clkbuf_leaf_4_clk/A`` 77.93,
       ``clkbuf_leaf_16_clk_regs/A`` 75.66
   * - FF
     - 2
     - ``clkbuf_leaf_12_clk/A`` 82.34 ps, ``clkbuf_leaf_4_clk/A`` 75.46

Every pin over is a leaf buffer's input on a net of the tree's upper
levels: ``clknet_1_0__leaf_clk`` (the branch buffer ``clkbuf_1_0__f_clk``
and six loads, 204.3 um of wire in a box of 46.8 by 86.4 um after the route),
``clknet_1_1__leaf_clk`` (140.0 um, 29.6 by 92.6 um) and the register
tree's ``clknet_2_2__leaf_clk_regs``. The branch buffers stand near the
bank's centre line, and their leaves up to 70 um north and south of them.
On the clock stage's own estimate (M5 wires) those inputs read up to
80.3 ps at SS; on the route's extraction, which ECO round 1 reads, up to
105.7 ps (1.2 to 1.4 times the estimate, by net).

Trials
------

Each trial started from r50's database of the stage named, at 4 threads.

1. ECO rounds held to the clock-path limit (from r50's route): the rounds
   checked the clock nets' loads against 65 ps at every corner (the
   limit less 10 ps) instead of 90 ps at SS. Round 1 found 24 loads over,
   resized four branch buffers to ``BUFx16f``, moved two clock gates to
   the nearest gate's net and the roots onto the clock pin's line. The nets
   that it routed again came out worse: ``clknet_1_0__leaf_clk`` grew from
   204.3 to 234.5 um of wire, ``clkbuf_leaf_5_clk/A`` went from 87.5 to
   139.4 ps, the read path's moved gate from 67.0 to 96.5 ps, and two
   other gates rose to 90.5 and 90.4 ps. Round 2
   stopped on its own check, which did not take the resized macro root for
   a clock buffer. Not adopted.
2. The clock stage with the design's transition limit set to 60 ps while
   the tree was built: the same tree and transitions as r50 (the tree
   builder's repair of clock nets does not follow it).
3. The clock stage with the macro sinks clustered within 50 um and buffers
   every 40 um of the tree's wires: 66 loads over 65 ps on the clock
   stage's platform estimate, up to 144.8 ps (r50: 28, up to 143.4 ps).
4. The clock stage splitting each branch with slow loads into copies of its
   buffer, one for each side of it, fed from the branch buffer's input: the
   copies' inputs became the slow pins, and the next pass split the root's
   net and left the clock port's loads at 170 ps on the estimate.
5. The clock stage strengthening each branch buffer with slow loads to
   ``BUFx16f`` and moving those loads 40% of the way toward it, with the
   ECO rounds of trial 1 (gates moved only over 75 ps, and a slow load of
   a ``BUFx16f`` moved 40% toward it). On the clock stage's M5 estimate no
   load but the clock port's was over 55 ps. On the route's extraction the
   leaf inputs still read 80.1 to 129.7 ps: the route had laid the branch
   nets mostly on M3 and M2 (``clknet_1_0__leaf_clk``: 71.3 um on M3, 20.3
   on M2, 44.8 on M4, 20.2 on M5), with 2.8 kohm from the branch buffer to
   ``clkbuf_leaf_5_clk/A``, 31 um away. After the three rounds (124, 89 and
   8 cells added, no router marker) no leaf input was over 75 ps, but 6
   other pins were at SS: a clock gate moved to another gate's net
   (``u_read_path.u_line_gate.u_icg_region_2/CLK`` 170.11 ps), the clock
   port's loads (``macro_clock_root/A`` 126.10 ps, ``clkbuf_0_clk/A``
   125.93, ``delaybuf_33_mesh_clk/A`` 88.24; r50: at most 73.4) and two
   macro clock leaves (96.15 and 94.27 ps); hold -20.4 ps (TNS -187.6 ps)
   in the final stage. Not adopted.
6. Clock nets routed on M4 and M5 only (the bank's clock layers, M2 to M5
   in r50), with a clock tree built as r50's (the same slack at the clock
   stage): the route ended without a marker after more passes than r50's,
   but it had still laid
   ``clknet_1_0__leaf_clk`` 113.3 um on M3 and 36.7 um on M2 of 215.7 um,
   with 4.07 kohm to ``clkbuf_leaf_5_clk/A``, and the leaf inputs read
   146.9 to 230.0 ps on its extraction. Stopped in ECO round 1.

7. r50's flow with one addition to the ECO rounds (from r50's route): a
   clock buffer whose input is over 65 ps at any corner moves 40% of the
   way toward the cell that drives it, with no driver resized for it and
   every other clock rule as in r50. Round 1 moved 19 clock buffers (83
   cells added, 186 nets routed again, no marker); on its extraction
   ``clkbuf_leaf_5_clk/A`` read 119.1 ps (87.5 before), ``clkbuf_1_0__f_clk/A``
   102.1 ps and 24 register clock pins were over 55 ps at TT. Round 2 moved
   7 more, added 232 cells and routed 452 nets again without a marker; on
   its extraction 11 clock loads were over 90 ps at SS and hold read
   -46.5 ps at FF (TNS -5.6 ns) before repair. Round 3 stopped on the
   ECO's check that the clock port's slow loads are clock buffers, since
   round 2 had resized the root ``clkbuf_0_clk`` to ``BUFx16f``. Not
   adopted; its flow is ``runs/r50_clock_trial7.patch``.

``runs/r50_clock_trials.patch`` holds the flow of trial 6 against 6bcf7d3:
the ECO's bound at the clock-path limit less 10 ps at every corner, gates
moved only over the limit, slow loads of a ``BUFx16f`` moved toward it
(``flow/stages/clock_loads.tcl``), the clock stage's hook for trial 5
(``clock_load_bound``, set to 55 ps in trial 5 and unset in trial 6), and the
clock layers of trial 6. None of it is in the flow.

What is left
------------

The A0 bank of the repository is r50's (the same as r42's and r46's), and it
misses the clock-path limit on the 7, 3 and 2 pins above, in both modes.
Sign-off passes it, since its electrical group judges those pins against
100 ps; the README lists the misses under Known issues by the names that
sign-off items take. The cause found is the branch nets' wire, not their
drivers. In r50's final database ``clknet_1_0__leaf_clk`` has 191.7 um of
wire (95.4 on M5, 43.8 on M4, 41.8 on M3, 10.7 on M2) and its leaves stand
0.9 to 2.3 kohm from the branch buffer, which ECO round 1 made ``BUFx16f``
(at the route stage: 204.3 um, 87.9 of it on M3, 1.1 to 2.2 kohm). Neither
the stronger driver, nor shorter nets at the clock stage, nor the clock
layer range brought the far leaves under the limit, and the ECO rounds
that routed the tree's upper nets again made them longer. What was not tried: a clock tree whose upper levels stay
within one pin channel, and non-default rules of wider wire for the upper
nets (M3 and M4 allow 0.09 and 0.12 um). Trials 1 and 7 show that the
ECO's route, which lays the nets it touches among the wires it keeps,
leaves the tree's upper nets slower each time it routes them again.
