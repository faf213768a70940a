Slice global route with M8 for signals
======================================

Run r41 asked how much of the slice's overflow at the centre column is
missing horizontal capacity. It routed the placed database of run r39 (the
line buffer pool, the last placement made) globally with the top's signal
layers raised from M7 to M8, with ``scripts/quick_grt.tcl``'s two rounds and
adjustments, in a scratch copy of that script whose only change is the top
layer (3 threads, 104 s).

::

   M2   49.16%   overflow  99   (r39: 466)
   M4   33.92%   overflow  68   (r39: 228)
   M6   13.14%   overflow  17   (r39:  96)
   M8    5.64%   overflow   7
   total         overflow 191   (r39: 790)

The router used 5.6% of M8's capacity, which the grid leaves about 40%
free (straps of 1.6 um for each rail at a pitch of 5.4 um), and three
quarters of the overflow went with it.

Finding
-------

The specification keeps the top's signals on M1 to M7, with M8 and M9 for
power, and sign-off's ``routing`` group holds the slice to ``top_layer =
"M7"``. M8 is therefore not used, and the result only sizes the shortfall:
the centre column lacks a few hundred horizontal tracks, and the rest of
the spine has room. Not run: a placement with M8 in the placer's capacity,
the clock stage and the detailed route.
