Bank ECO in two rounds, with the tree's roots on the clock pin's line
=====================================================================

Run r42 ran the bank's ECO stage on the routed database of run r34 (whose
route the flow rebuilds unchanged: every stage's stamp equals r34's), at 4
threads, to close the 31 pins that r34's sign-off found over 100 ps of
transition at SS. Two causes were open after run r38: the clock port's net
to the tree's roots (114.9 ps at ``clkbuf_0_clk/A``), and nets that the ECO
routes again and judges on placement estimates.

A stronger driver on the clock port
-----------------------------------

The slice drives each bank's clock pin from a ``BUFx16f_ASAP7_75t_L`` of its
own trunk, so the bank's SDC was first given that cell as the clock port's
driving cell. The roots then read 73 ps in the timer, but sign-off's ``sdc``
group (``--only sdc`` on r34) failed it::

   fail driver/func: clk: driven by BUFx16f_ASAP7_75t_L, and the specification has BUFx4_ASAP7_75t_R

The specification's driver binds clock ports too, so the SDC keeps
``BUFx4_ASAP7_75t_R`` and the port's net has to be made fast in the layout.
The bank rebuild that had started on that SDC was stopped at its route.

The roots on the clock pin's line
---------------------------------

In r34 the port's net ran 97.2 um: 54.6 um north on M5 over the tag macro,
then 27.5 um west on M2 to the roots above it, with 10.0 um on M4 and 5.1 um
on M3. The M2 leg carried 1,270 of the net's 2,520 ohm. The ECO stage now
moves a slow load of the port's net, when it is a clock buffer, onto the
straight line from the pin into the core at its own height. Both roots went
from x 78.4 and 84.1 um to about 103.3 um, and their own nets take the turn
on their BUFx12f drive. After the first round's route the port's loads read
73.3 ps (``macro_clock_root/A``) and 73.4 ps (``clkbuf_0_clk/A``).

First round
-----------

As in r38's fifth attempt, the round resized ``clkbuf_1_0__f_clk`` to
``BUFx16f`` and repaired the data nets: 83 cells added, 1 resized, 2 moved,
165 nets routed again. The route ended its 16 passes with 2 markers. On its
own extraction::

   slack SS: setup 16.1 ps, hold 21.7 ps
   slack FF: setup 191.0 ps, hold 2.9 ps
   3 pins over 100 ps: place8420/A 159.6 ps, two data_q[20] D pins 144.3 ps

The three are nets that the round had placed repeaters on. Their repeaters
stand beside the driver, placed for about 55 um of half-perimeter, and the
router took 95 to 107 um round the data macros and through the logic above
them.

Second round
------------

A second round (``make llc_bank-eco-2``) reads the first round's routed
database and its extraction, and routes again the nets that carried the
first round's markers. Run on the placement estimate alone, it added 27
cells and routed with no marker, and the final stage read setup +16.5 ps,
hold +6.7 ps and 5 pins over 100 ps: the ``data_q[20]`` pins still at
143.9 ps, and two new nets at 114.5 and 106.2 ps, again routed at nearly
twice their half-perimeter.

The round now scales the wire estimate of the nets it changes by the
largest ratio of routed length to half-perimeter among the nets that the
first round's new cells drive (``flow/stages/eco_detour.py``). Of 72 such
nets of 20 um or more, 68 were within 1.5 times and the longest 2.25 times,
so the changed nets were estimated at 2.25 times their length. The round
added 58 cells (54 long-wire repeaters, 2 detours, 1 load buffer, 1 hold
buffer) and routed 80 nets again. Its route kept one marker after 12
passes, a short to ``VSS`` on M4 at (59.42, 57.23) um, at the top of the
check macro's row below data column 2, and one pin read 122.7 ps
(``wire13601/A``). A sign-off run on that database (``--out`` of its own)
passed every other group, with setup +17.6 ps and hold +2.9 ps.

Third round
-----------

A third round (``make llc_bank-eco-3``) takes the second round's marker
and transitions the same way, with the estimate scaled by 2.29 from the
second round's 28 nets. It added 4 repeaters, rewired 2 cells and routed 7
nets again, with no marker after 8 passes::

   passes   round 1: 2,867 324 209 77 48 48 13 13 7 7 7 5 5 3 3 3 -> 2
            round 2: 785 127 82 30 30 1 1 1 1 1 1 -> 1
            round 3: 91 10 10 5 5 1 1 -> 0

The final stage now reads the third round's database
(``llc_bank_final_source``), and reported setup +17.7 ps at SS, hold
+2.8 ps at FF and no pin over 100 ps.

.. list-table:: Run r42 against run r34
   :header-rows: 1

   * - Figure
     - r34 (route)
     - round 1
     - round 2
     - round 3 (final)
   * - cells added, resized, moved
     - n/a
     - 83, 1, 2
     - 58, 0, 0
     - 4, 0, 0
   * - nets routed again
     - n/a
     - 165
     - 80
     - 7
   * - router markers
     - 0
     - 2
     - 1
     - 0
   * - pins over 100 ps, SS
     - 31 (sign-off)
     - 3
     - 1
     - 0
   * - clock port's loads, SS
     - 114.9 ps
     - 73.4 ps
     - 73.4 ps
     - n/a
   * - setup WNS, SS
     - +33.9 ps
     - +16.1 ps
     - +17.6 ps
     - +17.7 ps
   * - hold WNS, FF
     - +8.0 ps
     - +2.9 ps
     - +2.9 ps
     - +2.8 ps
   * - stage time (4 threads)
     - n/a
     - 3,116 s
     - 2,982 s
     - 2,148 s

Findings
--------

- The clock port's net is fast once the roots stand on the pin's line, and
  the port keeps the specification's driver.
- Setup fell from +33.9 to +16.1 ps in the first round, on data macro
  ``g_half[0].g_column[3]``'s chip enable. With the roots' faster input
  the macros' mean clock arrival at SS came 24.2 ps earlier (180.7 ps) and
  the flip-flops' 15.8 ps earlier (291.8 ps), so the macros lead by
  111.2 ps instead of 102.7 ps, and paths into the macros lose the
  difference (final stage's clock report against r34's).
- Hold at FF fell from +8.0 to +2.9 ps on write-data registers of
  ``u_write_buffer.g_line[0]``. The worst path (final stage, FF) runs from
  ``u_write_buffer.beat_data[50]``, clocked through the delay chain that
  ``delaybuf_33_mesh_clk`` starts beside the pin, to
  ``g_line[0].g_beat[0].data_q[50]``, clocked through the moved root
  ``clkbuf_0_clk``, the ``BUFx16f`` branch buffer (39.8 ps) and a clock
  gate. The report gives the clock port 7.7 ps on the launch side and
  22.7 ps on the capture side, and the capture register's clock arrives
  81.9 ps after the launch register's (225.7 against 143.8 ps). The same
  path was not read on r34. Hold repair in the third round found 7
  endpoints under its 6 ps margin and inserted nothing; run r46 narrows
  the cause (``r46_bank_rebuilt.rst``). Hold is met, but without the 4 to 6 ps that flat timing of the
  slice takes from hold inside a bank.
- The three rounds take 2.3 hours at 4 threads, most of it in the detailed
  router's pin access and first passes, however few nets change.
