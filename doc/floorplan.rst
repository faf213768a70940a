Floorplan and power
===================

The slice is about twice as wide as it is tall. Two rows of four banks face a
horizontal spine. The north row is placed R0 and the south row MX, so every
bank has its pins on its spine edge. Bank ``k`` of the north row faces bank
``k+4`` of the south row, and the two form a column whose returns meet in a
2:1 merge in the spine. The spine holds the top's logic, the port registers,
and every horizontal top-level bus with its repeaters. The feedthrough
registers stand in the middle channels of the two bank rows, and their links
cross the inner banks on M6. No top-level cell stands over a bank.

.. list-table:: Planned outline
   :header-rows: 1

   * - Item
     - Size
   * - slice
     - 740 x 370 um
   * - bank
     - 175 x 137 um
   * - spine
     - 92 um tall, the full width
   * - strip for the mesh pin buffers
     - about 4 um tall, along the north edge
   * - channels between banks
     - at most 12 um

Area
----

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Count a bank
     - Size (um)
     - Area a bank (um2)
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 11,235.8
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404.5
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 1,556.1
   * - bank
     - 11
     -
     - 14,196.4
   * - slice (eight banks)
     - 88
     -
     - 113,571

The cell area is estimated at 0.15 um2 a cell, counted after scan insertion,
the clock tree and timing repair.

.. list-table:: First planned cell area
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
   * - bank
     - 24,000
     - 3,600
   * - top, own cells
     - 17,000
     - 2,550
   * - slice, both levels
     - 209,000
     - 31,350

Utilization is counted flat, as the standard-cell area of both levels plus the
88 macros over the core of the slice, and the target is 53%. The core must
therefore be (31,350 + 113,571) / 0.53 = 273,400 um2. The planned outline of
740 x 370 um is 273,800 um2 and gives 52.9%. The height is two rows of banks
and the spine with the north strip (137 + 92 + 137 + 4 = 370 um). The width is
four banks (700 um) and 40 um for the three channels and the margins at the
west and east edges.

Finding DR-12 estimates the top at about 25,000 cells rather than 17,000 (at
12 entries, from its storage of 6,144 line-buffer bits, 1,536 writeback bits,
600 feedthrough registers and the port registers). That adds 1,200 um2 and
raises the flat figure to 53.4% on the same outline.

The project's floorplan check computes the flat figure. Sign-off's
``utilisation_pct`` of each level counts a bank as a block and is reported
beside it with no limit. Counted that way the eight banks take 191,800 um2, so
the slice reads about 71%. Inside a bank the macros and cells take 17,796 um2
of 23,975 um2, or 74%.

The top was first planned at 17,000 cells, an estimate that left out most of
its storage. The miss-status entries are 8 (``MSHR_ENTRIES``), so that 8
misses can be outstanding, and each holds a 512-bit line buffer, which with
the three writeback buffers makes 5,632 storage flip-flops. Every line bit has
two 16-input read multiplexers (the serve and the line-write port) and every
writeback bit a 6-input one, and the queue, miss-status and writeback
addresses, the requesters and the spine registers add about 6,600 more
flip-flops (run r06).
The top synthesized to 60,935 logic cells at commit ``5c65642`` (run r20), so
its planned size is corrected to 61,000 cells at 8 entries, against which
sign-off's ``size`` check is judged. The three reductions measured in run
r06 are not in the flow.

The cell counts above, the number of miss-status entries and this outline are
the planned figures. The first synthesis (run r01) counted the cells of both
levels. Every count of miss-status entries in the range 8 to 16 leaves the top
far above its plan, at about 1,700 cells an entry, so ``MSHR_ENTRIES`` is 8.
The planned sizes are corrected to the measured ones below.

.. list-table:: Measured cell area (synthesis and placement at SS)
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed standard-cell area (um2)
     - Run
   * - bank
     - 20,342
     - 3,865 (22,794 cells and 3,825 taps)
     - r02b
   * - top, own cells
     - 62,569 (56,279 without buffers and ties)
     - 9,432 at the floorplan, before placement repair
     - r01, r03

The outline was derived again from these areas. The bank is 174.528 x 146.34
um: its width is set by the data row (eight macros and four 10.08 um pin
channels) and its height by the flat target. The slice's floorplan script
solves its outline for 53% flat utilization from the cell area of both levels,
and the floorplan check measured 51.1% on the floorplan database of the CI
run, with the top's cells before placement repair. The top at 56,279 logic
cells was above the 51,000 that the first plan allowed, and the plan was
corrected as described above.

Bank floorplan
--------------

The eight data macros stand in the row farthest from the spine, in four pairs.
A pair is the half-0 and the half-1 macro of the same bits, mirrored so that
their pins face a logic channel between them, which holds the half select and
the write drivers. The tag macro, the two check-bit macros and the rest of the
bank's logic lie in the row next to the spine, with the edge registers along
the spine edge.

The far row is 84 um deep, which leaves 53 um of the bank's 137 um for the near
row, whose deepest macro is the tag macro at 46.8 um. Across the bank the data
macros take 8 x 16.72 = 133.8 um of the 175 um, which leaves 41 um for the four
pair channels and the gaps between pairs. In the near row the tag and
check-bit macros take 66.7 um of the width, which leaves about 108 x 53 um for
logic.

The tag macro stands flush under the row channel, and its pins face west,
with the read port's 256 outputs on every M4 track of the top quarter of the
pin edge. The channel over the tag, 4.32 um deep, is the only way between the
bank's two halves under the data row, and the tag's west edge lies under the
mouth of the second pin channel. Global placement therefore holds the channel
over the tag at 10% density and a band 6.48 um wide in front of the read port,
from its lowest pin up to the data row, at 25%. Like the half-density bands
along the pin edges, these blockages are lifted before legalization, so
they cut no row. In run r13d they took the global route from 1 gcell of
overflow to none and the markers after the router's third pass from 3,518
to 1,919.

Spine
-----

The densest cut of the spine is the one beside its centre, where the buses of
the four banks on one side pass. The count below takes one command bus for each
bank and one write-data bus shared by the banks of a side, with the widths of
the bank ports. It was made with the feedthrough in the spine, where the first
plan had it.

.. list-table:: Long wires at the cut beside the centre
   :header-rows: 1

   * - Group
     - Wires
   * - feedthrough, both directions
     - 600
   * - two merged returns, 264 bits each
     - 528
   * - write data, with a valid for each of four banks
     - 260
   * - commands to four banks, 55 bits each
     - 220
   * - status from four banks, 46 bits each
     - 184
   * - command credits, write credits and pops of four banks
     - 12
   * - scan chains of four banks, scan enable and reset
     - 34
   * - total
     - 1,838

The horizontal layers that carry long wires are M4 and M6, since M2 serves the
cells. Across 92 um there are 92 / 0.048 = 1,916 tracks of M4 and
92 / 0.064 = 1,437 tracks of M6, or 3,353 in all. Of these, 70% are taken as
usable for long wires. The rest go to the M6 straps and their vias and to the
local wiring of the spine's own cells. The 2,347 usable tracks carry the 1,838
wires at 78% (55% of all tracks). A spine of 70 um would have 1,786 usable
tracks, fewer than the wires (DR-10).

A bus that crosses a bank on M6 runs about 187 um without a repeater, which
gives about 80 ps of transition at single spacing against the 75 ps of B0.
The top's own buses therefore stay in the spine with their repeaters. Only the
feedthrough links cross the banks (see Feedthrough links below), each crossing
from a BUFx12f of its own at twice the spacing.

Routing budget
~~~~~~~~~~~~~~

The spine is 122.58 um tall between the two rows of banks, the same at every
x, so each vertical cut across it has the same horizontal tracks. M2 loses
one track in 15 to the rails and about half of the rest to the cells' pin
access. M4 keeps 80% for long wires and M6 90%, less the 23 M6 straps (about
5.5 tracks each with their spacing). These are the global route's layer
adjustments (0.5 on M2, 0.2 on M4 and 0.1 on M6).

.. list-table:: Horizontal tracks across the spine
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks
     - Usable
   * - M2
     - 0.036
     - 3,405
     - 1,702
   * - M4
     - 0.048
     - 2,554
     - 2,043
   * - M6
     - 0.064
     - 1,915
     - 1,600
   * - M4 and M6, for long wires
     -
     - 4,469
     - 3,643

The wires that cross a cut depend on where the top's registers stand. The
count below is for the placement described next, beside the channel between
the first two columns (x about 182 um), at the centre (x about 368 um) and
beside the channel between the last two columns (x about 555 um). A broadcast
to several banks counts once. The feedthrough links run in the spine only
between the edges and the outer channels.

.. list-table:: Long wires at each cut
   :header-rows: 1

   * - Group
     - Column 0 to 1
     - Centre
     - Column 2 to 3
   * - feedthrough, both directions
     - 600
     - 0
     - 600
   * - write data and its valids
     - 258
     - 264
     - 258
   * - commands, from the spine registers to the banks' command registers
     - 90
     - 90
     - 90
   * - status, from the banks' status registers
     - 92
     - 184
     - 92
   * - column returns to the txdat register
     - 256
     - 512
     - 256
   * - return control (valid, identifier, beat, error, pop)
     - 18
     - 36
     - 18
   * - rxdat to the line buffers
     - 32
     - 128
     - 32
   * - line and writeback read data to the txdat register
     - 64
     - 256
     - 64
   * - return data into the writeback buffers
     - 32
     - 128
     - 32
   * - line data to the write-data register
     - 32
     - 1
     - 32
   * - scan chains, scan enable and reset
     - 34
     - 34
     - 34
   * - total
     - 1,508
     - 1,633
     - 1,508
   * - share of the usable M4 and M6 tracks
     - 41%
     - 45%
     - 41%

The local wiring of the spine's own cells comes on top, mostly on M2 and M3,
so the cells must stay at a low density where the returns of the two inner
columns turn towards the txdat register, at the centre.

Vertically, the 682 mesh pins take every eighth M7 track over 354 um of the
north edge (692 of 5,531 tracks). Each comes straight down over the north
row to its port register at the spine's north edge, and the M5 and M3 tracks
under the 354 um (7,375 and 9,833) carry the port registers' nets into the
spine at about one wire in ten.

Placement of the top
~~~~~~~~~~~~~~~~~~~~

The top's registers are seeded before global placement, in bands of the
spine's height, and held while the placer spreads the logic between them.
Each seed goes to the nearest free site in its band.

.. list-table:: Seeded registers (run r28)
   :header-rows: 1

   * - Group
     - Count
     - Band, um above the spine's south edge
     - x
   * - south banks' command and status registers
     - 388
     - 1 to 9
     - at the bank pin that each serves
   * - writeback buffers, write-data spine registers and the writeback fill register
     - 2,048
     - 24 to 46, every third row
     - in bit order
   * - write-data bus registers
     - 256
     - 48 to 54
     - midway between the bit's pins on the two inner banks
   * - column merge gates
     - 1,008
     - 57 to 63, every second row
     - between the column's two return pins of the bit
   * - column select registers
     - 64
     - 63 to 66
     - at the middle of each 32-bit group
   * - line buffers
     - 4,096
     - 70 to 96, every third row
     - in bit order
   * - north banks' command and status registers
     - 388
     - 102 to 110
     - at the bank pin that each serves
   * - mesh port registers
     - 682
     - 111 to 119
     - under the pin
   * - feedthrough registers
     - 600
     - middle channel of the north row (west to east) or the south row (east
       to west), in bit order on the rows clear of the M6 straps
     - in two columns on the channel's input side

In bit order, bit ``b`` of every beat register stands at
368 + 1.95 (b - 127.5) um, so the 256 bits span 500 um about the middle of the
banks' write-data pins. Each bit's rxdat net, its two 16-input read
multiplexers and its write-data spine register stay together, and no register
is added to the hit path: the column merge stays a multiplexer in front of
the banks' return pins, with repeaters on its way to the txdat register.

Feedthrough links
~~~~~~~~~~~~~~~~~

With its registers at the middle of the spine, the feedthrough took every
horizontal track of a column about 20 um wide at the centre line, which the
top's own buses cross too, and the global route overflowed in that column in
every placement from run r20 to run r45. The registers therefore stand in the
middle channel between the inner banks: the 300 west-to-east registers in the
north row and the 300 east-to-west registers in the south row, in bit order
on the rows that the M6 straps over the banks leave free, so that each
crossing runs straight on M6 at its register's height.

Each link runs from its pin along the spine, at the pin's height, to the
outer channel on its side, and in that channel to its register's row. A
BUFx12f at the channel's edge drives the crossing of the inner bank on M6 to
the register, about 178 um without a repeater. The register drives a BUFx12f
beside it, which crosses the other inner bank to the edge of the other outer
channel, and the link returns along the spine to the pin on the far edge.
Repeaters stand at most 90 um apart in the spine and the outer channels. The
crossings are held from timing repair, which would put its repeaters over the
bank, and have twice the M6 spacing, so that over the inner banks of a row
the 300 crossings take about two M6 tracks in seven.

Pins and channels
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``mesh_*``, ``mesh_rst_n``
     - north
     - above the centre of the spine
   * - ``ft_we_in``, ``ft_ew_out``
     - west
     - at the height of the spine
   * - ``ft_ew_in``, ``ft_we_out``
     - east
     - at the height of the spine
   * - ``clk``, ``por_n``, ``rst_n``, ``scan_enable``, ``scan_in``, ``scan_out``
     - south
     - at the middle channel of the south row
   * - ``VDD``, ``VSS``
     - top face
     - bump pads on M9

Each mesh pin has a buffer in the north strip, and its net crosses the north
row on M7 between that buffer and the spine, about 141 um. Without the buffer
the pin would see about 95 ps of transition, which meets the 100 ps of A0 and
not the 75 ps of B0 (DR-11). The clock, reset and scan pins are buffered up the
middle channel of the south row to the spine. The feedthrough pins meet the
spine directly.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply layers
   * - bank
     - M1 to M5
     - M1 to M5, with the supply pins as M5 straps
   * - top
     - M1 to M7
     - straps on M6 and M7, and M8 and M9 for power alone

The top's signals cross the banks only on M6 and M7.

Power
-----

The static IR drop limit of 3% of the supply applies to each rail. The drops
of the two levels add, because the bank's analysis holds its M5 supply pins at
the supply and the slice's analysis carries each bank's current to those pins.
The limit is therefore shared between them. The bank's own drop was 0.46% (3.2
mV) in run r19, at its 73.5 mW with ideal supplies at the M5 pins. Its share
is set at 0.7%, which leaves about half as much again for the bank's later
changes, and the remaining 2.3% is the slice's, from the bumps to the banks'
pins and to the top's cells. Sign-off analyzes the drop at the typical corner,
whose 0.7 V makes the shares 4.9 mV and 16.1 mV.

.. list-table:: IR drop budget, each rail
   :header-rows: 1

   * - Part
     - Share
     - At 0.7 V
   * - inside a bank
     - 0.7%
     - 4.9 mV
   * - bumps to the bank pins and the top's cells
     - 2.3%
     - 16.1 mV
   * - total
     - 3.0%
     - 21.0 mV

.. list-table:: Macro power for the drop analysis
   :header-rows: 1

   * - Macro
     - Each
     - Count a bank
     - A bank
   * - ``fakeram_256x128``
     - 4 mW
     - 8
     - 32 mW
   * - ``fakeram_256x64``
     - 2 mW
     - 2
     - 4 mW
   * - ``fakeram7_64x256``
     - 3 mW
     - 1
     - 3 mW
   * - total
     -
     - 11
     - 39 mW

The 88 macros of the slice draw 312 mW at these figures. Sign-off takes the
bank's power from the bank's own run instead, 73.5 mW with 67.1 mW in its
macros (run r19, an estimate on the SRAMs' typical-only models). With the
top's cells at 55.1 mW, the slice drew 643.1 mW in run r20 (an estimate), or
0.92 A a rail at 0.7 V. Each bank draws 105 mA of it, over 25,540 um2, which
is about five times the density of the spine, channels and strip.

Grid
~~~~

The supplies enter through bump pads of 16 um on M9, with each rail's bumps on
a 50 um grid. The VDD bumps stand on the grid from (10.16, 10.16) um, half a
pad inside the core's south-west corner, and the VSS bumps are offset from
them by 25 um in both directions. On the outline of run r20 (core 733.1 x
420.4 um) that gives 135 VDD bumps in 9 rows and 112 VSS bumps in 8 rows.

.. list-table:: Supply straps, each rail
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Where
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - cell rows, on the rails
   * - M5
     - 0.12 um
     - 5.4 um
     - spine, channels and strip
   * - M6
     - 0.288 um
     - 10.8 um
     - spine, channels and strip
   * - M6
     - 0.544 um
     - 10.8 um
     - over the banks
   * - M7
     - 0.544 um
     - 10.8 um
     - spine, channels and strip
   * - M7
     - 0.544 um
     - 5.4 um
     - over the banks
   * - M8, M9
     - 1.6 um
     - 5.4 um
     - the whole core

The spine's M6 straps stay narrow and sparse, because M6 carries the spine's
horizontal buses. Over the banks the top's only signal wires are the mesh nets
across the north row and the feedthrough crossings over the inner banks, which
take about two M6 tracks in seven. M6 therefore takes the widest width of the
technology's width table there, and M7 is doubled (M7 held 43 mm of wire in
run r20). M8 and M9
carry power alone, at the densest pitch that their 1.0 um spacing for wide
straps allows. Vias between M6 and M7 over
the banks have a cut pitch of 0.078 um (49 cuts), and 0.34 by 0.08 um in the
spine.

The drop analysis feeds each bank's current into the midpoint of every one of
its M5 supply straps. Those midpoints lie on the bank's centre line, 73.17 um
from its edge in both orientations. The bank's M6 straps are therefore placed from that
line. One VSS strap and one VDD strap pass 0.308 um below and above it, and
the rest follow at 10.8 um. Every one of a bank's 33 M5 straps of each rail
has a via to every M6 strap of its rail that crosses it, in the R0 row and in
the MX row.

The cell rows nearest the banks end at the placement halo of 1.08 um, and their
outer rails belong to VSS on both edges of the spine. The core's M5 straps stop
at the bank grid's halo, which is half the placement halo (0.54 um), so that
they still reach those outer rails.

Drop by layer
~~~~~~~~~~~~~

Most of the current runs from the bumps through M9 and M8, down the via stack,
and along the bank's M6 pair into the bank's M5 straps. The slice's share is
split along that path. The last part is the stiffest. A bank's M5 pin is 0.12
um wide, so a via under the 0.544 um M6 strap has 16 cuts (0.74 ohm), and the
33 vias of a rail on the centre line alone drop 2.4 mV at 105 mA. With the
M6 strap's own run to the M7 crossings, that part gets 1.0%. M8 and M9 at 5.4
um spread a rail's current over about 1.35 ohm a square from pads that feed
three straps each, for which 0.7% is allowed, and the via stack down to M6
gets 0.4%.

.. list-table:: Drop budget by layer, each rail
   :header-rows: 1

   * - Part
     - Layers
     - Budget
     - Run r27, VDD
     - Run r27, VSS
   * - bumps to M9 and M8
     - M9, V8, M8
     - 0.7% (4.9 mV)
     - 0.60% (4.2 mV)
     - 0.59% (4.1 mV)
   * - via stack
     - V7, M7, V6
     - 0.4% (2.8 mV)
     - 0.33% (2.3 mV)
     - 0.29% (2.0 mV)
   * - M6 onto the banks' M5
     - M6, V5, the bank's M5 strap
     - 1.0% (7.0 mV)
     - 0.93% (6.5 mV)
     - 0.76% (5.3 mV)
   * - path to the worst bank
     -
     - 2.1% (14.7 mV)
     - 1.86% (13.0 mV)
     - 1.64% (11.4 mV)
   * - margin, for the top's cells and later changes
     -
     - 0.2% (1.4 mV)
     -
     -

The figures of run r27 are each part's share of the worst bank's drop, found by
solving the grid above M5 again with that part's resistance set to nearly
zero, at r20's bank power with the top's cells left out. The top's cells, on
the whole database, drop at most 5.4 mV on VDD and 7.0 mV on VSS in the same
run.

Sign-off feeds each rail at its bumps. Every M9 strap of a rail that passes
under one of its bumps gets a feed point every 1.6 um (one strap width) along
the 16 um that the pad covers, since a pad joins each strap under it over its
whole length. That gives 4,050 feed points for VDD and 3,360 for VSS.
``scripts/bump_sources.tcl`` writes these points from the floorplan database,
and they stand as ``[power] sources`` in the slice's sign-off configuration.
They must be written again whenever the outline or the M9 straps change.
