Local ECO on the routed bank
============================

Run r22 ran the bank's ECO stage (``make llc_bank-eco THREADS=3``) on the
routed database of run r19 (RTL of ``5c65642``, flow of ``04bb77b``). The
stage was rewritten from run r18's, which routed the whole bank again, into
a local ECO on that database: only new, changed and marked nets lose their
wires and are routed again. The scripts are those of ``4a2afbb``. Two
attempts reached the detailed router's end or its later passes. Neither was
better than r19 on every sign-off item, so the final stage still reads the
route stage's database, and no final stage, views or sign-off ran on an ECO
database. Every figure below is the ECO stage's own report, on its own
extraction, unless it names run r19's sign-off.

The south-east corner of data column 3
--------------------------------------

Eight of r19's ten router markers stand within 0.3 um of the south-east
corner of data macro ``g_half[0].g_column[3]`` (R180, pins on its east edge
at x 147.454 um, bottom at y 61.8 um). The route stage's report reads::

   violation type: Short
           srcs: net:net9412 net:net12502
           bbox = (147.5640, 61.6630) - (147.5820, 61.7570) on Layer M3
   violation type: Short
           srcs: inst:g_half\[0\].g_column\[3\].u_data.u_macro net:net12700
           bbox = (147.4450, 62.6400) - (147.4540, 62.6640) on Layer M4

The fakeram obstruction covers the whole macro on M1 to M4, pins included,
and leaves M5 free. The macro's edges lie off the track grid: the M4 track
at y 61.788 um touches the bottom edge, and the first M5 track east of the
pin edge (x 147.468 um) is 14 nm from it, so a via to M4 there overlaps the
obstruction. net12700 comes up that M5 track from y 45.3 um and turns east
on M4 at 62.652 um, between the chip enable and write enable pins.

The cause is in the global route. Its cells are 0.57 um, and the one at the
corner (x 147.06 to 147.63 um, y 61.56 to 62.13 um) holds only 0.18 by
0.33 um outside the macro, yet it carries all of its M5, which runs over the
macro. The route stage's guides took 24 nets (64 guides) through that cell.
Every one of the 157 nets from the row channel into column 3's pin channel
turns at this corner or east of it, and the pin channel is nearly full: a
cut at y 63 um crosses about 12 M3 and 8 to 10 M5 wires in every 0.5 um
of its width, where there are 14 and 10 tracks. Detour and repair buffers stand at the
pin edge beside the corner pins (clock at 62.21, chip enable at 62.50 and
write enable at 62.78 um): ``detour_299``, ``detour_303``, ``detour_330``,
``detour_342``, ``detour_350``, ``detour_351``, ``detour_355``, ``detour_52``,
``place9226``, ``wire12501``, ``wire12643``, ``wire12647`` and ``wire12699``,
fed from the west, and the marker nets net12502, net12648 and net12700 end
at three of them. Routing the eight marker nets again on their old guides,
with nothing else changed, left 19 markers, 17 of them at the same corner.

The other two markers are one M4 wire end 7 nm from the west pin edge of
``g_half[1].g_column[1]`` at (113.99, 65.63) um, on the last M5 track before
that edge.

The ECO stage
-------------

The stage reads the routed database and the parasitics that a session of
its own extracts from it (``flow/stages/eco_parasitics.tcl``), per corner,
with TT beside SS and FF since sign-off judges clock pins at TT. Its first
report matched r19's sign-off::

   slack SS: setup -7.4 ps, hold 2.0 ps, hold total 0.0 ps
   slack FF: setup 189.2 ps, hold -1.7 ps, hold total -1.7 ps
   eco: 52 slew violations
   eco: 9 register clock pins over 55 ps at TT
   eco: 3 other clock net loads over 90 ps at SS

It then makes these changes, in this order:

.. list-table::
   :header-rows: 1

   * - Change
     - r19 figure that it answers
   * - the nine slow pins of ``clknet_leaf_29_clk_regs`` (command FIFO tag
       registers, 35 um from their leaf buffer across the strip under the
       tag macro) moved to a copy of the leaf buffer at their centre, fed
       from the leaf's own input
     - clock pins 63.9 ps at TT
   * - the read path's gate for column 0's pin channel
       (``u_icg_region_5``), fed through a 122 um detour, takes its clock
       from the nearest gate's net (35 um), and the detour buffer goes
     - 112.9 ps at the gate's clock pin
   * - a root buffer halfway along the clock port's net, driving the two
       root buffers 77 um away
     - 106.4 ps at ``macro_clock_root/A``
   * - 13 buffers moved 3 um off column 3's pin edge beside the markers, and
       1 off column 1's, with the band kept clear while cells are legalized
     - the router's markers
   * - ``repair_design`` at a 10% margin, detours for new nets between pin
       channels, ``repair_timing`` at 5 ps for setup and hold
     - 52 pins over 100 ps, setup -7.4 ps, hold -1.7 ps

Only new, resized and moved cells are legalized. The wires of every net
whose pins changed, and of the marked nets, are removed; the global router
routes those nets, with no capacity round each macro's markers; the
detailed router then runs its 16 passes.

What the tools do on a routed database
--------------------------------------

Five behaviours of the tools decided the stage's shape, and each was met in
this run:

- Extraction rewrites every wire of the database that it reads. On such a
  database the detailed router reported 1,288,823 violations in its first
  pass and then ``checkConnectivity break`` on 774 nets, untouched ones among
  them such as ``wr_data[215]``, the net on which run r18's first ECO
  stopped. The
  parasitics are therefore extracted in a session of their own, and the
  stage writes its database before its closing extraction.
- ``global_route`` does nothing on a routed database, and the incremental
  global router routes only nets that are new since it started; a pin taken
  off and put back does not count. Each net to be routed again is made anew
  under its own name once the router has started.
- The incremental global router counts every existing wire as a blockage
  (M2 resources 177,066 against 338,394 at the route stage), so the wires of
  the nets to be routed again must be removed before it starts. In the first
  attempt they were removed after, and new nets took long detours.
- With the global router started, ``repair_timing`` stops with ``GRT-0703``
  when it removes a buffer, so repair runs before the router is started.
- Every detailed route of this database first stops with::

     [ERROR DRT-1231] Pin u_return.entry_data\[648\]$_DFF_P_/SE does not have access point

  on a net that the ECO does not touch. The stage removes that net's wires
  (net11095) and runs the router again.

Attempts
--------

A removed buffer also broke one attempt: repair took out ``place7560`` and
joined its nets, so ``detour_165_net`` kept a wire and guides that ended at
the removed cell, and the router stopped with ``DRT-0206`` in its fourth
pass. The stage now records each cell's pins with their nets and routes
again every net of a removed, rewired, moved, resized or new cell. One run
was ended from outside (signal 9) in its first pass.

The first attempt that finished put a repeater on the read gate's detour
and removed the rerouted nets' wires after the global router had started.
Its detailed route ended at 43 markers, none of them at column 3's pin
edge::

   [INFO DRT-0199]   Number of violations = 4174.
   [INFO DRT-0199]   Number of violations = 372.
   [INFO DRT-0199]   Number of violations = 43.

Most of them lay on a few new repair nets that their guides had led over
macros on M4, two of them 2.4 um inside column 3's macro, and two were the
wire end at column 1's pin edge again, now on ``detour_354_net``. The repeater's input took 139.5 um of wire, and the
registers behind the read gate were clocked 44 ps later than in r19::

   slack SS: setup -34.6 ps, hold -20.0 ps, hold total -1172.4 ps
   slack FF: setup 180.4 ps, hold -33.3 ps, hold total -33.3 ps
   eco: 128 slew violations
   eco: 0 register clock pins over 55 ps at TT

The second attempt re-hung the gate instead, removed the wires before the
global router started, and added 9 detours for new nets between channels.
Its global route had 55 gcells of overflow (434 in the first). The detailed
router went 3,775, 179, 105, 40, 38 and 38 in its first six passes. Its
report after the fifth pass has no marker at column 3's pin edge or at
column 1's pin; two lie where net11347 runs on M4 1 um inside column 3's
macro. Of the rest, 28 stand within 3 um of the south-east corner of
``g_half[0].g_column[2]`` (60.3, 61.8 um) and 5 of the south-west corner of
``g_half[1].g_column[1]``, where new repair nets turn, and 3 at the tag and
check macros' edges.
The session ended before that attempt's last passes and its closing timing.

.. list-table:: Run r22 against run r19
   :header-rows: 1

   * - Figure
     - r19 (sign-off)
     - r22, first attempt (ECO stage)
     - r22, second attempt (ECO stage)
   * - router markers
     - 10, 8 at column 3's corner
     - 43, none at column 3's pin edge
     - 38 after pass 5, none at column 3's pin edge or column 1's pin
   * - setup WNS, SS
     - -7.4 ps (2 endpoints)
     - -34.6 ps
     - +6.8 ps on estimates before the route, not measured after it
   * - hold WNS, FF
     - -1.7 ps (1)
     - -33.3 ps
     - not measured after the route
   * - register clock pins over 55 ps at TT (sign-off: 60 ps)
     - 9, worst 63.9 ps
     - 0
     - not measured after the route
   * - pins over 100 ps, SS
     - 52, worst 159.7 ps
     - 128
     - not measured after the route
   * - cells added, moved, removed
     -
     - 170, 14, 1
     - 177, 14, 1

What failed or went unchecked
-----------------------------

No attempt was better than r19 on every item, so the final stage was not
hooked to the ECO stage, and neither the final stage, the views nor the
whole sign-off ran on an ECO database. The LVS short, DRC and antennas of
the ECO databases were not checked.

Both attempts show that column 3's pin edge clears once its buffers leave
it and the global router is kept out of the corner, but that new nets then
meet the same kind of gcell at other macro corners, and that some guides
still lead rerouted nets onto M4 over a macro.
The next attempt should give the global router no capacity in the cells
that straddle every macro's edges on M2 to M4, so that no rerouted net
turns beside a macro, and should count the new nets that repair makes
before it adds them: the 99 buffers that ``repair_design`` put on long
detour nets made most of the new nets.
