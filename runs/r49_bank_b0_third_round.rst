Bank B0, a third round like the second
======================================

Run r49 asked whether one more B0 round of the same kind as the second
(``flow/b0/eco.tcl`` on the second round's routed and extracted database,
with that route's markers, then ``flow/b0/eco_route.tcl``) clears the four
router markers that run r47 left. It ran on r47's B0 database at 4 threads,
in a scratch build, with the flow of ``241b770``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r47, round 2
     - r49, round 3
   * - changes
     - 95 added, 6 resized, 5 swapped, 2 moved
     - 42 added, 2 resized, 5 swapped, 1 moved; 87 nets routed again
   * - router markers, passes
     - 4 after 17 (3,482 after pass 1)
     - 26 after 17 (1,568 after pass 1)
   * - setup at SS, flow's extraction
     - -9.6 ps
     - -5.8 ps
   * - hold at FF
     - +2.9 ps
     - +2.9 ps
   * - pins over 75 ps at SS
     - 54
     - 36
   * - route time
     - 1,830 s
     - 1,474 s

The third round cleared r47's markers beside the straps left of data macro
``g_half[0].g_column[2]`` (x 59 to 60 um) and made 22 new ones at x 147 to
151 um, y 58 to 62 um, where its own cells went, two at x 113.9 um and one at
the tag macro (70.6, 20.8 um)::

   [INFO DRT-0199]   Number of violations = 26.
   eco route: 36 slew violations
   slack SS: setup -5.8 ps, hold 16.9 ps, hold total 0.0 ps

Setup and transitions improved, but the route did not, so the round is not
adopted and the B0 database stays r47's. The markers move with the cells that
each round adds beside the pin channels of the data row, so another round of
the same kind is not expected to end them. Not run: sign-off on r49's
database.
