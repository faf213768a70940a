Bank clock: the port buffer and the hold margin taken apart
==========================================================

Runs r33 and r34 took the bank from run r32's placement through the clock
stage, route and final stage at 4 threads, side by side, each in a build
folder of its own, with the re-hung clock pins of ``b0cebda``
(``flow/stages/detours.tcl``) and a hold margin of 10 ps. Run r33 kept the
clock port buffer of run r32; run r34 left it out, which is the bank's
clock of run r23 with the re-hung pins (``flow/llc_bank/clock.tcl`` of
``21aa02a``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (before)
     - r32 (port buffer, 14 ps)
     - r33 (port buffer, 10 ps)
     - r34 (10 ps)
   * - hold buffers at the clock stage
     - n/a
     - 1,739
     - 1,406
     - 885
   * - macros' lead over the flip-flops at the clock stage, SS
     - 102.5 ps
     - 90.2 ps
     - 90.2 ps
     - 102.5 ps
   * - setup at SS on the global route, after repair
     - +21.9 ps
     - -39.8 ps
     - +22.1 ps
     - +20.0 ps
   * - detailed route: passes to no marker, time
     - 11, 1,733 s
     - 15, 4,653 s
     - 15, 3,744 s
     - 12, 3,157 s
   * - final setup / hold (flow's extraction, worst corner)
     - +10.5 / +1.6 ps
     - -43.3 / -3.2 ps
     - +2.2 / +3.7 ps
     - +33.9 / +8.0 ps
   * - sign-off `clocks`
     - 60.8 ps on 4 pins
     - passed
     - passed
     - passed
   * - sign-off `electrical`, pins over 100 ps at SS, worst
     - 24, 159.0 ps
     - 61, 220.2 ps
     - 58, 226.4 ps
     - 31, 159.8 ps

The route times were taken with three or four runs side by side on the
machine's 15 cores. Sign-off figures come from ``signoff run --only
clocks,electrical`` (r32) and ``--only clocks,electrical,slack`` (r33 and
r34), 3 jobs each; r34's `slack` passed its 36 items.

Findings
--------

- The re-hung clock pins close `clocks` at both settings: the
  ``compare_tag`` registers now hang on ``clknet_leaf_29`` next to them.
- The clock port buffer is what broke `electrical` in r32 and r33: with
  the tree's root at the south edge, the builder's first-level buffers
  stood at the bottom strip (``clkbuf_1_1__f_clock_port`` at (71.4, 3.4) um)
  and drove leaves up to 130 um away across the macros, and the gated
  trees' roots stood far from their gates. ``flow/stages/cts.tcl`` keeps
  the option (``clock_port_buffer``), which no level sets.
- The 14 ps hold margin cost the tag compare its setup in r32: r33 at
  10 ps met it. r34 keeps 8.0 ps of hold at the final stage, which covers
  the 4 to 6 ps that flat timing takes inside a bank.
- r34 is the bank that the slice and B0 now use. Its `electrical` is 31
  pins over 100 ps at SS, most of them up to 115 ps, the worst 159.8 ps at
  the D pins of ``u_write_buffer.g_line[*].g_beat[0].data_q[209]``; the
  clock port's net reads 114.9 ps at ``clkbuf_0_clk/A`` (159.0 ps in r23).
  The A0 ECO stage on the routed database was not run on it.
