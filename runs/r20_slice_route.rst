Slice on a taller spine, placed for routability
===============================================

Run r20 took the slice from its RTL (``5c65642``) through placement, clock
tree, global route and the detailed router's first pass, on a new machine
from an empty build folder, with the flow of ``f7f7749``. Against run r17 it
changed three things, each from r17's results:

- The outline comes from the measured flat cell area of runs r17 and r15
  (49,727 um2 against the 46,100 estimated before), which at 53% gives a
  core of 733.104 x 420.390 um and a spine of 122.6 um (r17: 113 um), so
  about 8% more horizontal tracks where r17's global route had used them
  all. The die is 737.424 x 424.710 um (313,191 um2).
- Global placement is routability-driven, at a layer adjustment of 0.10
  for its estimate, under which the spine's centre overflowed in run r14.
- The clock tree estimates its wires on M6 (12 ohm/um) rather than M5
  (19 ohm/um), since the trunk is routed on M6 and M7 and r17's banks'
  clock pins arrived 80 to 119 ps early once extracted.

The bank is run r19's: the slice was floorplanned and placed on the bank's
clock-stage views (``ABSTRACT_SOURCE=4_cts``), whose LEF differs from the
routed bank's only in the tops of seven obstruction rectangles (145.823 against
145.931 um, a band 0.11 um tall inside the bank's edge away from its pins,
where the slice places nothing), and
took the routed bank's views (insertion 330.0 ps at SS, 220.3 ps at FF)
from its clock stage on. The floorplan and placement stamps were renewed
by hand for that LEF and for the stamp rules of ``f7f7749``, which leave
the clock scripts out of those two stages; neither stage reads what
changed. Threads: 8 for placement and clock tree, 12 for the route.

Placement
---------

The routability loop inflated the crowded bins in 14 rounds, from a
weighted congestion of 1.092 to 1.009 (target 1.01). Legalized wire length
is 1.91 million um (r12b: 1.86). Placement ended at setup +3.7 ps, TNS 0,
hold +15.7 ps at SS, in 2,628 s. The top's logic still stands in the
spine's centre, in a band under the north row's inner banks, where the
mesh port registers meet the mesh nets that cross the north row on M7, and
in a second cluster below it.

Clock tree
----------

::

   clock trunk: bank insertion 330.0 ps at SS
   clock trunk: bank insertion 220.3 ps at FF
   clock trunk: root of 5 buffers, 6 in the registers line, banks lead the registers by 320.3 ps at SS against 330.0 ps of insertion
   clock trunk: root of 5 buffers, 6 in the registers line, banks lead the registers by 194.9 ps at FF against 220.3 ps of insertion
   [INFO RSZ-0032] Inserted 3020 hold buffers.
   worst slack max -43.9
   tns max -5682.1
   worst slack min 9.8

Bank edge skew after the column trims is +1.8 to +12.7 ps at SS and +18.4
to +23.7 ps at FF. The stage took 1,298 s (r17: 1,700 s, 5,298 hold
buffers).

Global route
------------

After repair on placement parasitics (3,199 buffers for 2,006 transition
misses at 20% under the limit), the global route had no overflow at the
adjustment of 0.0::

   M2             4122576       1362836           33.06%             0 /  0 /  0
   M3             5088375        926563           18.21%             0 /  0 /  0
   M4             3895374        728739           18.71%             0 /  0 /  0
   M5             3770390        225485            5.98%             0 /  0 /  0
   M6             4998669        326842            6.54%             0 /  0 /  0
   M7             7636588         74146            0.97%             0 /  0 /  0
   Total         29511972       3644611           12.35%             0 /  0 /  0
   slack SS: setup -250.8 ps, hold -11.9 ps, hold total -37.0 ps
   slack FF: setup 27.6 ps, hold -56.0 ps, hold total -5018.1 ps
   hold misses: 139 at scan inputs, 350 at other endpoints

The M6 estimate held the bank edge at global route: skew -9.0 to +12.0 ps
at SS and +1.7 to +32.7 ps at FF (r17 at global route: -48.3 to +1.6 ps
at SS).

.. image:: r20_slice_congestion.png

The congestion map still has the spine's centre full: the band under the
north row's inner banks at or over every track, the cluster below it less
so than in r17, and the column of the 600 feedthrough registers at the die's
centre line. The usage figures above are over the whole die, where M6 and
M7 also run over the banks; in the spine's centre every layer up to M4 is
full.

A trial global route on the same database (same script, per-layer
adjustments of 0.5 on M2, 0.3 on M3 and 0.15 on M4, 0 above) tested
whether moving wires off the pin-access layers would leave the detailed
router room. It moved demand up (M5 14.3%, M6 11.3%, M7 3.0%) but ended
with 26 gcells over after 20 extra rounds in 51 minutes, setup -457.9 ps at
SS and hold -129.3 ps at FF on 1,816 endpoints. The centre lacks room on
every layer, not only on the lower ones, so this is not taken into the flow.

Detailed route
--------------

The route stage's detailed route, bounded at passes 0 to 5
(``ROUTE_ITERATIONS=5``), ended its first pass at 133,722 markers after 43
minutes at 12 threads (r17: 167,520 after 71 minutes at 8)::

   Completing 10% with 128 violations.
   Completing 20% with 34980 violations.
   Completing 60% with 72135 violations.
   [INFO DRT-0199]   Number of violations = 133722.

Its second pass was still at 10% after 5 minutes, at 133,578 markers, so
five passes would have taken hours without reaching a route; the stage was
stopped there, and the router run again alone on the saved global route
(``flow/stages/detail_route.tcl``) with its first pass only
(``ROUTE_ITERATIONS=0``), so that fill, extraction, the stream and the
sign-off run could follow on a database of this placement.

The first pass alone took 3,557 s at 12 threads (15.4 GB) and gave the
same count, 133,722 markers: spacing, end-of-line and shorts on M2 to M4,
and cut spacing. The report lists the first 10,000 of each kind; of the
54,065 listed, 51,796 lie between x 200 and 500 um and y 140 and 290 um,
and 31,538 in the spine's top 30 um (y 240 to 280 um, under the north row's
inner banks), with the most at x 350 to 400 um, the die's centre line.

Fill, extraction and stream-out
-------------------------------

``make llc_slice-final`` at 12 threads filled the slice (2,908,290 filler
cells), extracted it and wrote its timing at each corner, and streamed it
out with the bank's stream of run r19 merged in (77 s, 452 MB). The flow's
extraction of this route reads::

   worst slack max -242.1
   tns max -66177.6
   worst slack min -57.4
   tns min -12217.8
   Design area 219870 um^2 71% utilization.

The worst setup path runs from a data beat's port register to the enable of
a writeback buffer's clock gate; the worst hold paths at FF end in the
crossbar's spine write-data registers, fed from the miss-status line
buffers (as in r17), and at SS in the request address registers behind the
mesh input pins (-31.2 ps).

With the trunk estimated on M6, the banks' clock pins now arrive 13.8 to
43.0 ps early against the top's registers at SS (r17: 80 to 119 ps) and
-21.4 to +18.3 ps at FF::

   corner  block clock pin                   pin insertion    block  top mean     skew
   SS      u_bank0/clk                     483.0     330.0    813.1     856.1    -43.0
   SS      u_bank1/clk                     466.2     330.0    796.2     810.0    -13.8
   FF      u_bank0/clk                     310.8     220.3    531.1     552.4    -21.3
   FF      u_bank1/clk                     304.8     220.3    525.1     506.9     18.3

Banks 0 and 4, at the west end, are the earliest at both corners.

.. image:: ../doc/images/llc_slice_route.png

Own checks on the final databases
---------------------------------

- Flat utilization (``scripts/check_floorplan.tcl`` on the final databases
  of runs r20 and r19): 53.1%, top cells 15,547 um2 and bank cells
  8 x 4,334 um2 (cells and taps, without fill), macros 8 x 14,196 um2,
  over a core of 308,190 um2.
- SLVT share (``make slvt-share``): 0 of 108,476 cells at the slice, 0 of
  26,820 in the bank.
- Scan shift (``make scan-shift``, Icarus, on the netlists that the
  sign-off runs of r20 and r19 wrote from the final databases): the bank's
  4 chains, and the slice's 40 chains through its own 8 and the banks' 32,
  each shift their pattern to their outputs, in 1,874 shift cycles and
  328 s; the hand-written case with a broken chain fails as it must.
- Flat timing (``make flat-timing``, both levels' sign-off netlists and
  parasitics, every bank copy with its own): ``func`` at SS, setup
  -242.1 ps (TNS -66.8 ns), hold -38.9 ps (TNS -2.4 ns); at FF, setup
  +154.1 ps, hold -57.4 ps (TNS -15.0 ns) from a miss-status line buffer to
  the crossbar's spine write data, the path of the flow's own worst hold;
  ``scan_shift`` at SS, setup +332.5 ps, hold -38.9 ps (TNS -1.4 ns); at
  FF, setup +397.7 ps, hold -44.7 ps (TNS -6.8 ns). The ports now
  refer to the mean clock arrival over the top's 12,938 registers
  (758.6 ps at SS), as the slice's own sign-off takes it with the banks as
  blocks; over all 51,042 registers, as r17's flat run took it, the mean is
  707.0 ps. The worst hold path at SS runs from bank 1's status output
  register, clocked at 635.1 ps, to the top's status register that
  captures it, clocked at 814.8 ps, a wider gap across the bank edge than
  the flow's clock report gives (explained in runs/r20_flat_bank_edge.rst). A
  first flat run of this change left the clocks ideal, since the new
  reference skipped the call that propagates them; its figures were
  discarded, and the script now stops on an ideal clock. The merged
  parasitics named bank ports in other nets' couplings under the instance
  rather than as its pins (14,944 warnings of one kind at SS); OpenSTA kept
  those couplings on the nets' own nodes, so no capacitance was lost, and
  the script now writes the pins and stops on any such warning.

Sign-off
--------

The whole sign-off run (``make signoff-slice SIGNOFF_JOBS=14``, on
``f7f7749``'s configuration) started at 14:25. An hour in, it read::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 99 s
   PASS  design       14 of 14 items passed, 178 s
   PASS  structure    7 of 7 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  bench        15 of 15 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  crossings    3 of 3 items passed, 397 s
   FAIL  gatesim      24 of 25 items passed, 495 s
   PASS  rtl          6 of 6 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 740 s

``size`` is the top's 60,935 cells against at most 51,000. ``gatesim``
failed only on its pending row from r17: all 24 netlist runs pass, and the
row is removed. The DRC group cut its 637 windows of 10 um (16 MB each on
average) in 13 minutes and drew them heaviest first, 40 in the first 12
minutes at 14 jobs. Later::

   PASS  placement    4 of 4 items passed, 2999 s
   OPEN  lvs          6 of 7 items passed, 3903 s
           fail shorts: 4239 shorts: VDD to VSS to _000064_ to _000087_, mesh_txdat_flit[106] to mesh_txdat_flit[29] to mesh_txdat_flit[44] to net95296, ...

LVS finds 4,239 shorts on the first-pass route (r17: 3,830), VDD to VSS
among them. Two hours in, the run had reported::

   PASS  power        3 of 3 items passed, 6492 s
   FAIL  drc          3 of 23 items passed, 7168 s
   FAIL  electrical   7 of 13 items passed, 7206 s
   PASS  parasitics   3 of 3 items passed, 7211 s
   FAIL  slack        22 of 30 items passed, 7215 s
   PASS  corners      11 of 11 items passed, 7215 s
   PASS  grid         7 of 7 items passed, 7595 s

- drc: the deck ran on 637 of the die's 3,182 windows of 10 um (4 hours
  of the run's 14 jobs); 20 rules that stock blocks do not break fail, the
  most on M4 (4,444 of M4.S.2, 4,164 of M4.AUX.3, 3,580 of M4.S.1), then
  M5.S.2 (296) and M6.S.2 (102); of the 12,632 markers of the twelve
  metal rules among them, 12,310 lie between x 200 and 500 um and y 140
  and 290 um, where the router's markers stand; 377,957 markers in
  17 rules that stock blocks break too are not judged.
- electrical: 2,801 pins over the 100 ps transition at SS (1,036 at TT, 799
  at FF), worst 291.3 ps at a repair buffer's input (``wire134947/A``).
- slack: setup -242.1 ps at SS on 832 of 28,443 endpoints (TNS -66.2 ns),
  from a data beat's port register to a writeback buffer's clock gate
  enable; one feedthrough output -1.9 ps (``ft_ew_out[60]``); hold -31.1 ps
  at SS (mesh input to request address, 117 endpoints), -45.5 ps at TT
  (394) and -57.4 ps at FF (951 endpoints, a miss-status line buffer to the
  crossbar's spine write data), in both modes.
- power passes (the banks counted at their own run's 73.5 mW each), and the
  grid check passes on both supplies.

That run ended with its session. A second whole run on the same databases
(``make signoff-slice SIGNOFF_JOBS=11 SIGNOFF_RECORD=--record``, beside
the placement and routes of run r21) gave the same figures for every group
above, gatesim and mutants passing, and reported the rest after 5.4 hours::

   FAIL  macros       6 of 7 items passed, 7697 s
           fail lef/llc_bank: 7 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on M1, ...
   FAIL  ir           0 of 2 items passed, 13156 s
           fail drop/VSS: 31.061 % (at most 2), 217 mV at wire120992 (281.178, 270)
           fail drop/VDD: 7.3449 % (at most 2), 51.4 mV at u_bank0 (89.27, 299.479)
   PASS  exceptions   3 of 3 items passed, 16207 s
   FAIL  clocks       5 of 10 items passed, 16210 s
           fail port_skew/func/SS/mesh_clk: 0.10634 ns (at most 0.05555), rxdat_flit[8]$_DFF_P_/CLK at 0.8649, mean 0.7586; 115 of 1295 port registers over
           fail slew/func/TT: 168 ps (at most 60), u_mshr.g_entry[6].storage[129]$_DFF_P_/CLK; 3018 of 12938 pins over
   PASS  constrained  19 of 19 items passed, 16210 s
   PASS  sdc          22 of 22 items passed, 16215 s
   OPEN  routing      4 of 43 items passed, 19454 s
   SIGNOFF FAIL llc_slice (not signed off): 19 passed; failed: macros, ir, clocks; open: size, routing, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

- macros: the slice was placed on the bank's clock-stage LEF (above), whose
  obstructions on seven layers differ from the final LEF's.
- ir: the first static drop of the slice's grid against its 176 VDD and
  168 VSS bump points. VDD drops 4.5 to 7.3% at the eight banks' supply
  pins and VSS 31.1% in one row of the top at the spine's north edge near
  x 281 um (65,706 VSS nodes over 2%, average 5.2 mV); the limit is 2%.
  The causes have not been analysed.
- clocks: port skew 106.3 ps at SS against 55.6 ps on 115 of the 1,295
  port registers, and clock pin transitions of 168 ps at TT against 60 ps
  on 3,018 of the top's 12,938 registers, behind tree nets routed through
  the spine's crowded centre.
- routing: 39 of 43 rule items fail, 106,042 entries in the check's list
  of violations, the same region as the router's markers.

The three failed groups had no pending row when the run started; each has
one now with the figures above.
