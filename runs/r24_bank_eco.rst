ECO on the clean route of r23
=============================

Run r24 ran the bank's ECO stage (``make llc_bank-eco``, 4 threads) on the
routed database of run r23, with the stage of run r22 (``4a2afbb``), a hold
margin of 6 ps and the macro-corner regions of the route stage in its global
route (``d9fd11d``). It failed on two counts, so the final stage still reads
the route stage's database and the sign-off run was made on r23's.

The stage's first report on r23's extraction::

   slack SS: setup 10.5 ps, hold 4.8 ps, hold total 0.0 ps
   slack FF: setup 176.9 ps, hold 1.6 ps, hold total 0.0 ps
   eco: 24 slew violations
   eco: 7 register clock pins over 55 ps at TT
   eco: 9 other clock net loads over 90 ps at SS
   eco: 0 router markers on 0 signal nets, 0 macros

Its edits: a copy of one leaf buffer for 7 slow clock pins, two read and
write gates re-hung on a neighbour's clock net, repeaters on the clock
port's net and on ``clknet_1_0__leaf_clk``, 56 buffers for transitions,
6 detours, and 376 hold buffers for 303 endpoints under 6 ps. That made
439 new cells and 881 nets to be routed again. Its closing report::

   slack SS: setup 4.7 ps, hold -21.2 ps, hold total -614.3 ps
   slack FF: setup 117.3 ps, hold -49.8 ps, hold total -14421.5 ps
   hold misses: 4 at scan inputs, 805 at other endpoints
   eco: 52 slew violations
   eco: 0 register clock pins over 55 ps at TT

Hold broke at the clock port. Its repeater was put halfway between the pin
and the two root buffers, which is on the tag macro, and the legalizer moved
it to (105.1, 20.0) um, east of the tag. From there to ``clkbuf_0_clk`` the
extracted net took 116.2 ps at FF, so every register behind that root was
clocked about 100 ps later than its launching registers behind the
register tree's delay buffers. The repair had timed that net on placement
parasitics with the platform's clock wire estimate.

The detailed router stopped in its first pass with ``DRT-1231`` at
``u_write_buffer.g_line[0].g_beat[0].data_q[157]$_DFF_P_/SE`` (net10956,
which the ECO had not touched). The stage removed that net's wires and
started again, but the second start began with the 578 violations that
the stopped pass had left, and its passes 2 to 16 ran in 1 to 3 s each with
579 throughout, mostly shorts on M2 and M3 in the row channel and the areas
beside the tag. The stage took 1,580 s.

.. list-table:: Run r24 against the route of run r23
   :header-rows: 1

   * - Figure
     - r23 (route)
     - r24 (ECO stage)
   * - router markers
     - 0
     - 579
   * - hold WNS, FF
     - +1.6 ps
     - -49.8 ps, 805 endpoints
   * - setup WNS, SS
     - +10.5 ps
     - +4.7 ps
   * - pins over 100 ps, SS
     - 24
     - 52
   * - register clock pins over 55 ps at TT
     - 7
     - 0

What was not done: neither the final stage, the views nor sign-off ran on
the ECO database. The next attempt should put the clock port's repeater in
the strip under the tag next to the pin (or give the clock stage a root
buffer there), time changed clock nets with the M5 wire estimate, and
restart the router from the database as written, not from the stopped
pass.
