Trial second rounds of the bank's B0 ECO
========================================

Run r43 tried the B0 ECO's second round (``flow/b0/eco.tcl`` with
``ECO_SOURCE``) on the B0 database of run r40, in a scratch checkout at 4
threads, before the first round was run on a new A0 database. Run r40's
first round had left setup -41.6 ps at SS, 75 pins over 75 ps and 10
router markers. Both trials were stopped unfinished.

The round read r40's extraction and repaired on it::

   slack before, SS: setup -41.6 ps, hold 16.8 ps (B0 constraints, extracted parasitics of the start)
   slack before, FF: setup 184.6 ps, hold 2.8 ps
   slew violations before: 75
   added: 111   resized: 7   swapped: 6   moved: 4 (0.01% of 28154 cells)
   nets routed again globally: 222

Of the 111 new cells, 47 are ``BUFx4f`` detours and repeaters, and the
largest groups stand at the mouth of the pin channel between the column 3
data macros (x 147.5 to 157.6 um), just above the check macro of
``g_half[1]`` (y 57.5 um), where r40's markers are.

- Trial 1 routed only the repaired nets. Its detailed route held 211
  violations after ten passes, shorts and end-of-line rules on M2 to M5 at
  x 140 to 160 um, y 50 to 70 um.
- Trial 2 also routed r40's marked nets again and, as the A0 ECO stage
  does, closed the global router's capacity round the markers at the two
  macros. It held 257 violations after ten passes, at the same place.

Findings
--------

- The channel mouth is the bottleneck of the B0 route: every net into the
  column 3 pin channel passes it, and the first round's repeaters and
  detours crowd it. Closing it to the global router does not help, so the
  B0 second round routes the marked nets again without closing anything.
- Not run: either trial's route to its end, its extraction and sign-off.
  The B0 ECO is rerun from its first round on run r42's A0 database.
