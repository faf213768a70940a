Bank placement at 1.111 ns
==========================

The bank was taken from the RTL of commit ``3047f55`` through synthesis,
floorplan and timing-driven placement with ``make llc_bank-place`` (flow of
commit ``cb2936f``), at the slow corner with the SDC's 5% derates, 33 ps setup
uncertainty, 10% on the fakeram views, scan flip-flops and the RTL's clock
gates in. Clocks are ideal at this stage.

The first floorplan put the two check-bit macros under the back-to-back pairs
of data macros. About 190 nets that join neighbouring pin channels then had
to pass between them, and a trial global route overflowed on 7,879 gcells.
With the check-bit macros moved to the west and east corners of the south row,
their pins facing inward, and the outline set to 174.528 x 146.34 um, the same
trial gave 313. That route was a scratch run without the clock tree and is
recorded only as a trend.

Timing-driven placement on the unbuffered reset and scan-enable nets took
879 s. Buffering them before global placement (``repair_design
-pre_placement``, with the scan-enable case analysis lifted until repair is
done) brought global placement to about 90 s and the stage to 229 s.

::

   [INFO GPL-1014] Final placement area: 4022.32 (-0.84%)
   worst slack max 94.2
   tns max 0.0
   worst slack min 2.0
   Design area 18108 um^2 71% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (no macros)
     - 20,839 (4,743 flip-flops, 9 clock gates)
   * - placed cells (no macros, no taps)
     - 23,329, of which 3,947 repair buffers
   * - standard-cell area with taps
     - 3,912 um2
   * - setup WNS / TNS, SS
     - +94.2 ps / 0
   * - hold WNS, SS, ideal clocks
     - +2.0 ps
   * - slew violations after placement
     - 18, at most 12.5 ps over 100 ps

The worst path runs from the tag macro through parity and the tag compare to
the hit way and the data and check-bit macro addresses, fanned out to ten
macros through about six buffers. Both ends are macros, so the clock tree
will not move it. Not checked in this run: clock tree, routing, the FF corner,
scan stitching (each flop's scan input is tied to its own D net for now).
