Bank with a clock port buffer, a 14 ps hold margin and re-hung clock pins
========================================================================

Run r32 took the bank from synthesis to GDS and views with the flow of
``b0cebda`` (RTL of ``5c65642``), at 4 threads (``make llc_bank-final
llc_bank-abstract``), against run r23's misses in `clocks` and
`electrical`. Three changes from r23:

- a BUFx12f at the clock pin drives the tree (``clock_port_buffer``), since
  in r23 the port itself drove 58 um to both root buffers (159 ps at
  ``clkbuf_0_clk/A`` at SS);
- hold is repaired to 14 ps at the clock stage (10 ps in r23), so that the
  4 to 6 ps that flat timing takes inside a bank would stay at FF;
- flip-flop clock pins that their leaf reaches only round a macro move to
  the nearest leaf of the same branch within 25 um that reaches them
  directly (``flow/stages/detours.tcl``). In r23 the ``compare_tag``
  registers hung on a detour buffer 40 um away at the tag macro's east
  corner and were the bank's latest and slowest clock pins (60.8 ps at TT).

Results
-------

The clock stage moved 7 clock pins (``compare_tag[4]``, ``[21]``,
``compare_dirty``, ``compare_way[1:0]`` and two command FIFO tag bits) from
``clknet_leaf_28`` to ``clknet_leaf_29``, and inserted 1,739 hold buffers
for 536 endpoints. It read setup +26.6 ps and hold +21.3 ps at SS, +183.0
and +14.0 ps at FF, on placement parasitics.

The route stage's global route read setup -33.7 ps at SS before repair, and
-39.8 ps after it (748 buffers for transitions). The detailed router's
markers after each pass::

   9567 2323 2032 561 304 206 164 129 87 37 35 35 1 1 0

and it took 4,653 s, against r23's 1,733 s, with its last markers on the
tag macro's read port (``tag_row`` nets at x 59 um, y 45 to 56 um), where
the hold buffers stand.

Final stage (flow's extraction)::

   setup -43.3 ps at SS (u_tag.u_macro rd_out[115] to g_half[0].u_check.u_macro addr_in[1])
   hold -3.2 ps at FF (a write buffer register to g_half[1].g_column[3]'s data macro)

The failing setup path is the tag compare of r19 and r23: 240 ps of macro
clock-to-output, the compare and way select, then 360 ps of repair and
detour buffers round the macros to the check macro.

Sign-off, `clocks` and `electrical` only (``signoff run --only
clocks,electrical``, 3 jobs):

- `clocks`: every item passed but the pending check, which asks for
  ``llc_bank:clocks`` to be removed. The re-hung pins cured the slow
  ``compare_tag`` leaf.
- `electrical`: 61 pins over 100 ps at SS (r23: 24), 20 at TT and 9 at FF.
  The worst are clock nets that the tree builder laid from the south edge:
  ``clkbuf_0_u_write_buffer.g_line[0].g_beat[1].slot_clk/A`` at 220.2 ps at
  SS, where the clock gate ``u_gate.u_icg`` (an ICGx1 at (98.5, 8.8) um)
  drives its tree's root at (148.8, 59.8) um, and
  ``clkbuf_leaf_7_clock_port/A`` at 156 ps even at FF, where the
  first-level buffer ``clkbuf_1_1__f_clock_port`` at (71.4, 3.4) um drives
  leaves at (148.6, 60.3) and (109.0, 59.5) um.

Findings
--------

- Re-hanging the clock pins that a detour served closes `clocks` at its
  cause; it is kept.
- The port buffer moved the tree's root to the south edge, and the tree's
  upper levels then ran from there over the macros to the far leaves: more
  pins over 100 ps than r23, not fewer. It is taken out again (run r34).
- With the 14 ps hold margin the clock stage put 1,739 hold buffers in;
  the route's last markers stood in front of the tag's read port, the route
  took 77 minutes, and the tag compare lost its setup. Runs r33 (port
  buffer, 10 ps) and r34 (no port buffer, 10 ps, the re-hung pins)
  separate the two causes (runs/r33_r34_bank_clock.rst).
