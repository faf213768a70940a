ECO of the routed bank for its last transitions
================================================

Run r38 ran the bank's ECO stage (``make llc_bank-eco``, 4 threads) on the
routed database of run r34, whose sign-off left 31 pins over 100 ps of
transition at SS: the D pins of ``u_write_buffer.g_line[*].g_beat[*]``
registers, a few repair buffers, and the clock port's net at the two tree
roots above the tag macro (``clkbuf_0_clk/A`` 114.9 ps,
``macro_clock_root/A`` 113.9 ps). Five attempts were made, each from
r34's route. The stage's opening report was the same in each::

   slack SS: setup 33.9 ps, hold 22.7 ps, hold total 0.0 ps
   slack FF: setup 186.4 ps, hold 8.0 ps, hold total 0.0 ps
   eco: 31 slew violations
   eco: 6 other clock net loads over 90 ps at SS

Attempt 1: repeaters on the slow clock nets
-------------------------------------------

The stage of ``f67c235`` put a repeater on the clock port's net and
another on four of the six loads of ``clknet_1_0__leaf_clk``. Hold repair
then found 312 endpoints under its 6 ps margin and added 356 buffers: the
four moved leaves were clocked a repeater's delay after their neighbours,
as in run r24. The attempt was stopped before its route. From then on a
clock buffer with slow loads is resized to ``BUFx16f`` (its whole branch
moves alike), and the clock port's repeater stands at the pin and takes
every load of the net. Hold repair still added 277 buffers on the
placement estimate of the changed clock nets.

Attempt 2: incremental global route
-----------------------------------

The 719 touched nets were made anew after ``global_route
-start_incremental``. The detailed route ended with no marker in 16
passes, but the final stage read::

   worst slack max 2.4, worst slack min -79.6 (FF)
   63 pins over 100 ps, worst 623.1 ps at _28635_/A

The incremental global route counts every wire of the routed database as
used, so it took the touched nets round the full channels: the clock
root's net ``clknet_0_clk`` grew from 61.3 to 233.2 um and a repeated
data net to 291.1 um. Its guides for the 719 nets added up to 15,103 um
against 5,727 um of half-perimeter.

Attempt 3: guides from a global route with the wires set aside
--------------------------------------------------------------

The stage now writes its database with only the touched nets' wires
removed, then removes every signal wire in its own session, routes every
net globally as the route stage does (58 s), and writes the guides to a
file that the detailed route reads (``read_guides``). ``clknet_0_clk`` got
guides of 119 um instead of 381. The detailed route of the 719 nets ended
with no marker after 16 passes (2,925 after the first). The final stage::

   worst slack max 33.9, worst slack min -22.7 (FF)
   7 pins over 100 ps: macro_clock_root/A 151.9 ps, clkbuf_0_clk/A 150.0 ps,
   the rest at most 107.4 ps

Attempt 4: the clock port's repeater net at twice the width
------------------------------------------------------------

The repeater's net was given a rule of twice the width and spacing on M2
to M5. The route again ended with no marker, and the final stage read
setup +33.8 ps, hold -24.7 ps at FF, and the roots at 157.1 and 155.2 ps.
The extracted net had 4,706 ohm and 18.2 fF, against 2,520 ohm and
12.6 fF for the port's net of r34, so the wider rule did not bring the
wire back onto the routes it had.

Attempt 5: the clock port's net left alone (1a2502b)
----------------------------------------------------

With the port's net left as routed and only ``clkbuf_1_0__f_clk``
resized, the stage added 83 cells (no hold buffer), rewired 175 and routed
163 nets again, with no marker after 16 passes. The final stage read setup
+35.4 ps at SS and hold +2.1 ps at FF, and 12 pins over 100 ps: the two
roots at 115.7 and 114.8 ps as in r34, and nets that the stage had routed
again (``place8420/A`` 125.3 ps, two ``data_q[62]`` D pins 116.1 ps),
which its repair had judged on placement estimates.

Findings
--------

- Guides from a global route of every net are what an ECO's route needs
  on this bank. The B0 stage takes the same guides (run r40).
- The clock port's net cannot be mended by a repeater on the routed
  database. Its 114.9 ps in r34 comes from the input's driving cell
  (``BUFx4_ASAP7_75t_R`` for every input) over about 97 um of wire round
  the tag macro. The roots' slow input made ``clkbuf_0_clk`` 72 ps slow at
  FF, so the registers behind it were clocked late against those behind
  the delay buffers, and hold failed by 24.7 ps.
- Nets that the ECO routes again come out slower than its repair judged
  them on placement estimates, so a second round on their extracted
  parasitics is needed before the stage can close the last transitions.
- The ECO's database is not used: the final stage still reads the route
  stage's, and r34 stays the bank's A0 database, since attempt 5 keeps 12
  pins over and leaves hold at +2.1 ps, under the 4 to 6 ps that flat
  timing asks for. The clock port's net and
  the last transitions stay in ``signoff/pending``.

.. list-table:: Run r38 against run r34
   :header-rows: 1

   * - Figure
     - r34 (route)
     - r38, attempt 2
     - r38, attempt 3
     - r38, attempt 4
     - r38, attempt 5
   * - setup WNS, SS
     - +33.9 ps
     - +2.4 ps
     - +33.9 ps
     - +33.8 ps
     - +35.4 ps
   * - hold WNS, FF
     - +8.0 ps
     - -79.6 ps
     - -22.7 ps
     - -24.7 ps
     - +2.1 ps
   * - pins over 100 ps, SS (flow's report)
     - 31 (sign-off)
     - 63
     - 7
     - 7
     - 12
   * - clock roots' transition, SS
     - 114.9 ps
     - 262.6 ps (``clkbuf_1_1__f_clk/A``)
     - 150.0 ps
     - 157.1 ps
     - 115.7 ps
   * - router markers
     - 0
     - 0
     - 0
     - 0
     - 0

Not run: the views and sign-off on any attempt's database, since the
final stage's hold failed in each.
