Bank routed clean at the pin-edge corners
=========================================

Run r23 took the bank from synthesis to GDS with the flow of ``d9fd11d``
(RTL of ``5c65642``), at 4 threads: ``make llc_bank-cts``, a trial of the
route stage up to its global route, ``make llc_bank-route`` and ``make
llc_bank-final``. It answers three of run r19's misses at their causes,
before detailed routing.

Causes and changes
------------------

Eight of r19's ten markers stood at the south-east corner of data macro
``g_half[0].g_column[3]``. Detour waypoints lay 1 um off each macro corner,
so the detour buffers of every net between that pin channel and the rest of
the bank stood beside the macro's clock, chip enable and write enable pins,
and the global router's 0.57 um cell at the corner carried 22 to 25 nets on
M2 to M4, though only a sliver of it lies outside the macro. Four changes
address it:

- detour waypoints stand 4 um off the macros' edges in x (``detour_offset``
  in the bank's setup), beyond the halo and the half-density band;
- the floorplan places no cell within 2.7 um of each data macro's pin edge,
  from the row channel's top rows up to 2.7 um above the macro's bottom;
- the M5 track 14 nm outside each pin edge is blocked, since a via to M4 on
  it overlaps the macro's M4 obstruction (r19's two markers at
  ``g_half[1].g_column[1]``);
- the route stage closes the global router's cells at the macro corners on
  M2 to M5 (``flow/llc_bank/route.tcl``), 55 regions, leaving out any that
  holds a macro pin.

On the clock stage's database, a global route alone put 22 nets on M2 to M4
through the corner cell of ``g_half[0].g_column[3]`` without the closed
regions, 12 with them on M2 to M4, and 6 on M2 to M5 with M5 closed as
well. The route
stage's global route had no overflow (33.0% of the resources used).

The setup miss of r19 (-7.4 ps, the tag's ``rd_out`` through the tag compare
to the check macros' ``ce_in``) was at +10.7 ps on global-route parasitics
and lost 18 ps to the extracted detailed route, so setup is now repaired to
25 ps at the clock stage and the global route. The transitions of r19 came
from nets that the incremental route after repair laid anew: on r19's saved
global route, ``place8369/A`` was still 138 ps at SS. The route stage now
repairs transitions and hold once more after that incremental route
(``route_slew_rounds``), where it found 33 nets over its 80 ps target and
added 55 buffers.

Results
-------

The clock stage ended at setup +26.6 ps and hold +10.0 ps (FF), with the
macros 102.5 ps ahead of the flip-flops at SS. After repair on the global
route (773 buffers for transitions, 367 for hold) the stage read::

   slack SS: setup 21.9 ps, hold 10.5 ps, hold total 0.0 ps
   slack FF: setup 183.8 ps, hold 10.0 ps, hold total 0.0 ps

The detailed router cleared every marker in its eleventh pass::

   pass    0     1     2    3    4    5    6    7   8   9  10  11
   route 9,981 2,280 1,948 566  261  171  140  116  51  12  12   0

The twelve markers of passes 9 and 10 stood west of the tag macro (x 59 to
61 um, y 45 to 48 um, on ``tag_row`` nets) and in the row channel east of it,
none at a data macro's corner. The final stage's own timing on its
extraction, which matched sign-off's figures on r19::

   worst slack max 10.5
   worst slack min 1.6
   Design area 18571 um^2 73% utilization.

.. list-table:: Run r23 against run r19 (final stage's extraction)
   :header-rows: 1

   * - Figure
     - r19
     - r23
   * - router markers
     - 10
     - 0
   * - setup WNS, SS
     - -7.4 ps
     - +10.5 ps (``g_half[1].g_column[0]``'s ``ce_in``)
   * - hold WNS, SS / FF
     - +2.0 / -1.7 ps
     - +4.8 / +1.6 ps
   * - pins over 100 ps, SS
     - 52, worst 159.7 ps
     - 24, worst 159.0 ps (``clkbuf_0_clk/A``, the clock port's net); 8 of
       them on clock nets
   * - register clock pins over 55 ps at TT
     - 9 (sign-off: 63.9 ps)
     - 7 (ECO stage's report)
   * - flip-flops' clock latency at SS, min / mean / max
     - 276.7 / 305.0 / 376.9 ps
     - 288.3 / 328.8 / 402.4 ps
   * - macros' lead over the flip-flops' mean, SS
     - 108.1 ps
     - 101.2 ps

Sign-off
--------

``make signoff-bank SIGNOFF_JOBS=4`` on this route (about 30 minutes) ended::

   SIGNOFF FAIL llc_bank (not signed off): 23 passed; failed: routing, slack; open: lvs, clocks, electrical

Routing and slack failed only on their pending rows, under which nothing
failed any more: no router marker, setup +10.5 ps at SS, hold +4.8 ps at SS
and +1.6 ps at FF. LVS no longer found r19's short, but 32 n-wells reached
no tap, at the corner blockages (for example 152.523, 62.91 um), since
fill is not placed in a blockage and the rows there were left open. The
final stage now takes the blockages out before fill (``FILL_OVER_BLOCKAGES``,
set for the bank in ``flow/flow.mk``), and ``signoff run --only lvs`` then
passed every LVS item. Clocks stay open at 60.8 ps at TT on 4 of 4,752
register clock pins (``compare_tag[4]``), port skew 35.6 ps at SS (at most
55.6). Electrical stays open on the 24 pins above. Static IR drop with ideal
supplies is 0.50% (3.5 mV, limit 0.7%) and power 73.6 mW, both estimates on
the macros' typical-only views; DRC found no deck marker.

With those rows removed and the fill changed, ``make signoff-bank
SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` on the new final database (about 40
minutes beside other runs) wrote its figures to ``runs/signoff.csv`` and
ended::

   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The views were written again from the final database. The LEF keeps its
outline and every pin; only its obstructions end at 145.823 um in place of
r19's 145.931 um. The insertion that the abstract stage writes is 289.0 ps at
SS, 225.4 ps at TT and 190.3 ps at FF (r19: 273.7, 210.8, 176.1).

Stage times: synthesis 26 s, floorplan 12 s, placement 205 s, clock stage
197 s, route 4,191 s (its detailed route about 65 minutes), final 184 s.

What failed or went unchecked
-----------------------------

The first placement with the corner blockages stopped in legalization
(``DPL-0033``), since the blockages covered the endcaps at the halo's edge;
they now start past the endcaps. The first route trial stopped on a region
with a negative corner (``STA-0572``) at the macros flush with the core's
west edge. Regions drawn 0.05 um inside the cells' edges changed nothing
(24 nets on M2 to M4 through the corner cell of ``g_half[0].g_column[3]``
in that trial), and regions on the cells' edges brought it to 13. The
router seems to lower only the edges between whole cells of a region, which
was not checked in its source. The clock tree of this run is 24 ps later at
SS than r19's, which moves the bank's insertion in its views; the clock
port's net (159 ps at ``clkbuf_0_clk/A``) was left to the ECO stage. No
ECO stage improved on this route (run r24), so the final stage reads it.
Hold at FF is +1.6 ps, under the 4 to 6 ps by which flat timing of the slice
reads hold inside a bank worse than the bank alone, so that margin is not
kept; r24's ECO, which repaired hold to 6 ps, broke it instead.
