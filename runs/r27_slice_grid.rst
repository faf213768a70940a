Slice supply grid against its bump sources
==========================================

Run r27 rebuilt the slice's supply grid with the grid script of ``44623e6`` on
r20's floorplan and final databases and solved both rails again. It answers the
static drop of r20's sign-off run, 7.34% on VDD and 31.1% on VSS against the
slice's 2.3%. The netlist, placement and routing are r20's.

Causes
------

The VSS figure came from a broken connection. The spine's outermost cell rails
are VSS rails on both edges, at y 270.0 um under the north row and y 149.58 um
over the south row, and each runs the full width on M1 and M2. The core's M5
straps stopped at the bank grid's halo of 1.08 um, which ends exactly on those
two rails, so pdngen placed no via there and trimmed each strap back to the
rail before. Between channels the two rails had no via up to M5 over 183.6 um,
and the north one was fed only from the channels at x 182, 369 and 555 um.
Its worst cell was midway, near x 281 um::

   wire120992,VSS,M1,281.1780,270.0000,0.217430

No via was missing at the banks. In both rows, each bank's 33 M5 straps of a
rail had a via to every M6 strap of that rail that crossed them: 429 vias a
bank on VDD and 462 on VSS, counted on r20's floorplan database. The drop at
the banks' pins came from the grid's strength and from the way the drop solver
loads a bank. It feeds the bank's current (105 mA a rail) into the midpoint of
each M5 supply strap, on the bank's centre line, and in r20 the nearest M6
straps of VDD and VSS lay 0.8 um and 4.6 um from that line. The current then
ran along the bank's 0.12 um M5 straps before it reached a via. The solver
puts the bank's pin node where those currents meet::

   u_bank0,VDD,M1,89.2700,299.4790,0.648586
   u_bank7,VSS,M1,647.8080,120.2390,0.066677

The sign-off configuration's bump points also lagged the outline. They had been
written for the outline before r20, and they missed the VDD bump row at y
410.16 um that r20's taller core holds. That row lies over the north banks, and
its 22 points are worth about 4 mV there.

Fix
---

- The bank grid's halo is 0.54 um in y, half the placement halo, so the core's
  M5 straps reach both outer VSS rails and join them. On the rebuilt floorplan
  no rail of either net has more than 12 um between vias to M5.
- Over the banks, M6 and M7 come from the bank grid. The M6 straps are 0.544
  um wide at 10.8 um, placed from the bank's centre line with one VSS and one
  VDD strap 0.308 um either side of it. M7 runs at 5.4 um, and the vias from
  M6 to M7 have a cut pitch of 0.078 um (49 cuts). The spine keeps its M6 and
  M7 straps.
- M8 and M9 are 1.6 um at 5.4 um (r20: 10.8 um).
- ``scripts/bump_sources.tcl`` writes a feed point every 1.6 um along the 16
  um of each M9 strap under a pad, since the pad joins each strap over its
  whole length. The points were written again from the rebuilt floorplan:
  4,050 for VDD (135 bumps) and 3,360 for VSS (112 bumps).

Analysis
--------

The slice's floorplan stage was also run with the new script, on r20's netlist
and r19's bank views (about a minute at 2 threads). The floorplan check passes
on it, the bump points that ``scripts/bump_sources.tcl`` writes from it equal
the committed ones, and the solve above M5 below gives its banks the same
figures as on r20's floorplan with the grid rebuilt.

The figures are not sign-off's. They come from the project's own solve with
OpenROAD's ``analyze_power_grid``, on a copy of r20's final database whose grid
was removed and built again by ``flow/llc_slice/pdn.tcl``. Each instance got
its power from r20's sign-off power report (``power/instances.tsv``, 643.1 mW,
an estimate) and each bank 73.5 mW. The rails were fed at the configuration's
bump points and the grid's M9 pins became plain wires. The kit's resistances
(the platform's ``set_layer_rc`` figures in ohms a square, M8 and M9 at 0.401
ohm a square as M7) were set on the layers. The signal wires and the 2.9
million fillers were removed to keep the solve inside 8 GB, which reduced the
time to about 8 minutes a rail at 7.1 GB. On r20's own grid and points the same
solve read:

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off, run r20
     - Own solve, r20's grid
   * - VDD
     - 7.34% (bank 0, 51.4 mV)
     - 7.35% (bank 0, 51.4 mV)
   * - VSS
     - 31.06% (217.4 mV)
     - 29.81% (208.7 mV), banks 57.0 to 66.7 mV as in sign-off

The banks' pins agree within 0.1 mV. The top's rails read up to 4% lower,
because with no fillers there are fewer solver nodes along each rail.

.. list-table:: Static drop, worst node of each rail
   :header-rows: 1

   * - Rail
     - r20 (sign-off)
     - r27 (own solve)
     - r27, worst top cell
   * - VDD
     - 7.34% (51.4 mV)
     - 1.86% (13.0 mV, banks 1 and 3)
     - 0.77% (5.4 mV)
   * - VSS
     - 31.1% (217.4 mV)
     - 1.64% (11.4 mV, bank 7)
     - 1.00% (7.0 mV)

No node of either rail is over 2.3%. The north VSS rail at y 270.0 um reads
5.7 mV at worst. The banks read 11.6 to 13.0 mV on VDD and 8.3 to 11.4 mV on
VSS.

The drop by layer was found on the grid above M5 alone, with the banks at
their power and the top's cells left out. That model gives the banks' figures
of the whole solve to 0.1 mV. Each group of layers was set to nearly zero
resistance in turn:

.. list-table:: Worst bank's drop by part, mV
   :header-rows: 1

   * - Part
     - r20 VDD
     - r20 VSS
     - r27 VDD
     - r27 VSS
   * - M9, V8, M8
     - 24.9
     - 22.6
     - 4.2
     - 4.1
   * - V7, M7, V6
     - 6.9
     - 4.7
     - 2.3
     - 2.0
   * - M6
     - 8.3
     - 5.1
     - 2.5
     - 1.7
   * - V5
     - 2.0
     - 1.1
     - 4.0
     - 3.6
   * - the bank's M5 strap
     - 9.2
     - 33.1
     - 0.0
     - 0.0
   * - total
     - 51.3
     - 66.6
     - 13.0
     - 11.4

The r20 columns use r20's bump points, and the r27 columns use the new ones.
With r20's one point on each strap, the new grid's banks read 2.40% on VDD
and 2.02% on VSS. The new grid therefore meets 2.3% only with the pads'
footprint as the feed, as the pads are drawn.

The trials on the way were made on the grid above M5, with the banks alone and
the pad feed. Their worst banks on VDD and VSS were as follows.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - 0.544 um M6 over the banks, VDD strap on the centre line, r20's grid else
     - 3.88%
     - 4.34%
   * - and M8 and M9 at 5.4 um
     - 2.84%
     - 3.16%
   * - and V6 at 0.078 um
     - 2.53%
     - 2.92%
   * - the M6 pair either side of the line in place of VDD on it
     - 2.67%
     - 2.39%
   * - and M6 at 5.4 um over the banks
     - 2.52%
     - 2.18%
   * - the pair at 10.8 um and M7 at 5.4 um over the banks (committed)
     - 1.86%
     - 1.64%

A second M6 pair on the centre line was tried as well, but pdngen dropped one
of its four straps.

Not run or not checked
----------------------

- Sign-off's ``ir`` group was not run on the new grid. It needs a database
  that was floorplanned with it, which the slice's next floorplan provides,
  with the bump points written again from that floorplan if its outline
  changes.
- DRC was not run on the whole layout. The platform's deck was run on one
  window of 50 x 50 um of the rebuilt floorplan (x 150 to 200 um, y 320 to
  370 um), which holds bank 0's centre pair, its M7 straps, the channel and
  bank 1's edge, and on the same window of r20's floorplan. The new window has
  no width or spacing marker on M5 to M9 and no spacing marker on V5 to V8.
  Its width markers on V6 to V8 all lie in via cells cut by the window's edge,
  as do r20's. The new via arrays add to the classes V5.M6.AUX.2,
  V6.M7.AUX.2 and V7.M8.AUX.2 (via width against metal width), which r20's
  whole deck run already reports 40,122, 6,577 and 159,099 times.
- Routing was not run on the new grid. M7 over the banks now takes about a
  quarter of the tracks instead of an eighth, on the layer that the mesh nets
  use across the north row.
- A first solve read one Liberty file to set the command units. The solver
  then took the power of the cells in that file from its own estimate, not
  from the report, and read 88% on the rebuilt grid and 91% on r20's. The
  solves above read no Liberty.
- The solve scripts stayed in the build folder and are not part of the
  repository.
