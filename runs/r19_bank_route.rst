Bank routed again on the committed flow
=======================================

Run r19 took the bank from its RTL (``5c65642``) to GDS and its views with
the flow of ``04bb77b`` as committed: the row-channel gate copies split at
the tag macro and the macro tree of run r18, the buffers of the macro tree
renamed (``b616759``), and the final stage reading the route stage's
database, with no ECO stage. It ran on a new machine, from an empty build
folder, at 8 threads (placement, clock tree and route) and 6 (final stage).

Stage times: synthesis 23 s, floorplan 12 s, placement 141 s, clock tree
120 s, route 2,796 s, final 116 s, stream-out 10 s, views 86 s (one
session a corner).

Clock tree and route
--------------------

The clock stage hung the macro tree on the clock net with the macros
106.9 ps ahead of the flip-flops at SS (planned 100 ps) and added 879 hold
buffers; it ended at setup +32.0 ps and hold +10.0 ps. The global route had
no overflow (32.7% of the resources used); repair after it added 171 hold
buffers and ended at setup +10.7 ps and hold +3.6 ps. The detailed router
ended its 16 passes at 10 markers (r18: 10 before its ECO stage)::

   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 10.

The final stage's own timing on its extraction::

   worst slack max -7.4
   tns max -13.8
   worst slack min -1.7
   Design area 18530 um^2 73% utilization.

   corner  sinks    count      min     mean      max   spread
   SS      flops     4752    276.7    305.0    376.9    100.2
   FF      flops     4752    155.7    187.4    242.6     86.9
   SS      macros      11    181.0    197.0    204.3     23.3
   FF      macros      11    115.9    124.9    128.8     12.9
   SS      macro lead over the flip-flops' mean: 108.1 ps
   FF      macro lead over the flip-flops' mean: 62.5 ps

The worst setup path is the one of r15: the tag macro's ``rd_out`` through
the tag compare to the check-bit macro's ``ce_in``. The one hold miss at FF
is a scan shift path between two syndrome registers.

.. image:: ../doc/images/llc_bank_route.png

Sign-off
--------

``make signoff-bank SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` took about 30
minutes. Its first run ended SIGNOFF FAIL only on pending rows under which
nothing failed any more: gatesim (24 of 24 runs pass), equiv, rtl,
structure, crossings, power (73.5 mW, an estimate), IR, DRC (no deck
marker in the windows drawn), parasitics and record, which run r18 had
lost to its naming fault. Those rows were removed, the rest rewritten with
this run's figures, and the run made again, which ended::

   SIGNOFF OPEN llc_bank (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

What stays open:

- routing: 10 router markers, 8 of them at the south-east corner of data
  macro ``g_half[0].g_column[3]`` (x 147.3 to 147.6 um, y 61.7 to 63.9 um),
  where the detour buffers crowd the macro's pin edge, and 2 at one pin of
  ``g_half[1].g_column[1]``;
- lvs: 1 short at that corner (net12502 to net9412 on M3);
- slack: setup -7.4 ps at SS on 2 endpoints, hold -1.7 ps at FF on one;
- clocks: clock pin transition 63.9 ps at TT (limit 60 ps) on 9 of 4,752
  pins, command FIFO tag registers (port skew 50.6 ps, within its 55.6 ps);
- electrical: 52 pins over the 100 ps transition at SS, worst 159.7 ps at
  a placement buffer's input.

Static IR drop with ideal supplies at the bank's M5 pins is 0.46% (3.2 mV)
and power 73.5 mW, 67.1 mW of it in the macros, both estimates on the
macros' typical-only views. The worst hold at the 1,527 macro inputs at FF
is +30.2 ps (``make macro-hold``, an estimate), with the macros 62.5 ps
ahead of the flip-flops' mean.

The bank's views for the slice (insertion 330.0 ps at SS and 220.3 ps at
FF, r15: 376.0 and 247.6 ps) were written from this run's final database.
