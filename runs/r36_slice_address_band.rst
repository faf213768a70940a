Address registers seeded in one band west of the centre
=======================================================

Run r36 placed the slice with the flow of ``21aa02a``: run r35's placement
with the 1,330 address registers of the request queue, the miss-status
table and the writeback buffers (``queue_address``, ``mshr_address``,
``u_req_queue.wb_address``, ``request_address``, ``queue_rid``,
``queue_part``) seeded in the band 10 to 23 um above the spine's south
edge, over x 220 to 340 um, with bit b of every entry at one x. Run r35
had found their compare nets the largest named group in the overflowing
centre column (runs/r35_slice_centre_nets.rst). Same netlist, bank views
and threads as r35.

.. list-table::
   :header-rows: 1

   * - Figure
     - r35
     - r36
   * - HPWL after legalization
     - 2.36 m
     - 2.64 m
   * - setup at SS before / after repair after legalization
     - -86.6 / -22.4 ps
     - -906.9 / -867.2 ps (TNS -217.6 ns)
   * - repair after legalization
     - 977 s
     - 848 s
   * - hold at SS
     - +40.5 ps
     - +39.4 ps
   * - global route of the placed database, two rounds: overflow
     - 1,814 (M2 899, M4 553, M6 354)
     - 69,096 (M2 20,728, M4 21,833, M6 25,958)

The worst path runs from ``u_config.state[2]`` through the request queue's
issue logic to ``u_xbar.spine_tag[11]`` (1,922 ps of arrival). The
overflowing gcells moved with the registers: 9,328 of the 10,348 listed lie
between x 220 and 360 um (``scripts/congestion_nets.py``).

Findings
--------

- Packing the compares' 1,330 registers into one band 13 um tall made the
  compare logic between them denser than the centre column had been, and
  pulled the issue path across the spine. The change is taken out of the
  flow (the placement returns to r35's).
- The compares of 16 queue entries against 8 miss-status and 3 writeback
  addresses (38 bits each) are a wiring load of their own, wherever they
  stand. The next attempt should spread them over the spine's height
  beside the column rather than in a band, or reduce them in the RTL
  (the storage redesign that the third failed placement calls for).
- Not run: clock stage, route and sign-off on this placement.
