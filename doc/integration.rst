Integration notes
=================

The chip places the slice once in each of its 64 tiles, as a hard block with
its mesh ports to the north, facing the tile's crosspoint, and the east-west
mesh link passing through it from the west edge to the east edge. The outline
frozen with the RTL is 737.424 x 426.060 um (see the Floorplan chapter for its
derivation). The slice of run r20, on which the figures below are measured, is
737.424 x 424.710 um, and the bank is 174.528 x 146.340 um.

Views
-----

Each revision, A0 and B0, is delivered with the views below for each level.
``make handoff`` builds them from the committed files into
``build/handoff/REVISION/LEVEL/`` (``make handoff-b0-llc_bank`` and so on for
one of them). The views of the two revisions have the same outline and pins,
because B0 is an ECO that keeps the clock tree and moves no pin.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout; the slice's stream holds its banks' streams
   * - ``LEVEL.lef``
     - abstract with pins and blockages
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing view at the slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C)
       and fast (FF, 0.77 V, 0 C) corners, each written in a session with
       that corner alone and without the constraints' driving cell
   * - ``LEVEL_CORNER.insertion``
     - the mean late clock latency of the level's flip-flops at the corner, in ps
   * - ``LEVEL.v``
     - gate-level netlist with scan, without fill and taps
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the routed level. ASAP7 has one set of extraction rules,
       so the three files hold the same extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``
     - constraints of each mode: the mode's file, the level's port file and,
       in B0, the B0 file, in that order

The port constraints take the mean clock arrival at the level's registers
from ``at_mean_arrival`` of the sign-off command's ``sdc.tcl``, which the SDC
sources. A tool without that file must refer the port delays to the mean
arrival itself, since a plain ``-clock`` delay counts from the clock pin.

The SRAM views are typical only, so every figure that runs through a macro is
an estimate.

Pins
----

Every pin of the slice lies on its die edge. The positions below are those
of run r20. The committed floorplan spreads the mesh pins over every eighth
M7 track (354 um) and the feedthrough pins over 115 um of the spine's height,
and its positions will be those of the next routed slice's LEF.

.. list-table:: Slice pins (run r20)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span (um)
   * - north
     - ``mesh_*`` and ``mesh_rst_n`` (692 pins)
     - M7
     - x 280.3 to 457.2
   * - west
     - ``ft_we_in[299:0]``
     - M4
     - y 181.1 to 238.5
   * - west
     - ``ft_ew_out[299:0]``
     - M6
     - y 181.1 to 238.5
   * - east
     - ``ft_ew_in[299:0]``
     - M6
     - y 181.1 to 238.5
   * - east
     - ``ft_we_out[299:0]``
     - M4
     - y 181.1 to 238.5
   * - south
     - ``clk``, ``scan_out[39:0]``
     - M7
     - x 364.9 to 372.6
   * - south
     - ``por_n``, ``rst_n``, ``scan_enable``, ``scan_in[39:0]``
     - M5
     - x 365.7 to 371.7
   * - top face
     - ``VDD``, ``VSS``
     - M9
     - bump pads (see Power)

The bank has all of its 637 signal pins on its south edge, which is its spine
edge, on M5. The south row of banks is placed mirrored (MX), so its pins face
north, onto the spine. Each mesh pin has a buffer in the slice's north strip,
and the clock, reset and scan pins are buffered up the middle channel of the
south row. The feedthrough pins meet the spine directly.

Clock, reset and scan hookup
----------------------------

``clk`` carries the mesh clock (``mesh_clk``, 1.111 ns) in the ``func`` mode and
the scan clock (``scan_clk``, 10 ns) in the ``scan_shift`` mode. The chip's
clock controller selects one of them, so the two are never live together. The
clock's transition at the pin must not exceed 75 ps, in both revisions.

Port budgets count from the mean clock arrival at the level's port registers.
The chip must therefore clock its crosspoint registers and the feedthrough
registers of the neighbouring tiles together with the slice's registers, by
delivering ``clk`` to the slice pin earlier by the slice's insertion delay.
The slice does the same for each bank, whose insertion delay its views give.

.. list-table:: Insertion delay and macro advance
   :header-rows: 1

   * - Level
     - Corner
     - Flip-flops' mean latency (ps)
     - Macro clock pins ahead of that mean (ps)
     - Run
   * - bank, A0
     - SS
     - 260.7
     - 111.2
     - r42
   * - bank, A0
     - TT
     - 200.4
     - not reported
     - r42
   * - bank, A0
     - FF
     - 166.9
     - 67.5
     - r42
   * - bank, B0
     - SS
     - open, the B0 views are not built; 306.8 with the port's driving cell,
       against A0's 305.0 in the same report
     - 110.1
     - r26b
   * - bank, B0
     - FF
     - open; 189.5 with the port's driving cell, against A0's 187.4
     - 64.6
     - r26b
   * - slice, A0 and B0
     - SS, TT, FF
     - open
     - not applicable
     - the slice's first clean route

The bank's macro clock pins are fed on purpose about 100 ps ahead of its
flip-flops (the Clocks chapter), and these latencies and advances are
estimates, since they rest on the SRAMs' typical-only views. The bank's mean
latency is taken with the 5% late derate, and in the final stage's clock
report of run r42 the latest flip-flop is 72.8 ps later than the mean at
SS. The slice's own insertion delay is open
until a slice routes clean and its views are written.

``por_n`` and ``rst_n`` are active low. Each may be asserted and released at
any time, and both together only at power-up (see The crosspoint). Each enters
a two-stage synchronizer in the top, so ``clk`` must run while either is low
and until ``mesh_rst_n`` has risen. An input held low for two cycles of ``clk``
is always seen. ``mesh_rst_n`` is the slice's internal reset,
synchronous to ``clk`` and timed like the other mesh outputs.
From power-up until the fourth rising edge of ``clk`` with ``por_n`` low,
``mesh_rst_n``, the slice's tx valids and its rx credits are undefined, and the
chip must hold the crosspoint port in reset over that time.

The scan ports are ``scan_enable``, ``scan_in[39:0]`` and ``scan_out[39:0]``,
40 chains numbered as in the Interface chapter. The chip's test controller
holds ``scan_enable`` low in the ``func`` mode and high for the whole shift, and
shifts with the scan clock on ``clk``. It must read ``scan_out`` only during
shift. A bank's chains hold 1,185 or 1,186 flip-flops (run r05) and the top's
1,534 or 1,535 (run r10), and the kit's scan flip-flop inverts, so an odd
chain gives its input out inverted (see the Clocks chapter).

Port budgets
------------

Each input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and each output as
loaded with 5 fF. The time inside the level is the period less the budget
outside it. It holds the 33 ps setup uncertainty together with the
register's setup time (inputs) or clock-to-output (outputs). Every minimum
delay is 0, against the mean arrival, so the hold check at a port takes the
clock skew and the hold uncertainty alone.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Outside
     - Inside
     - Path inside the slice
   * - ``mesh_*`` inputs
     - ``func``
     - 445 ps
     - 666 ps
     - strip buffer, about 141 um of M7 over the north row, input register in
       the spine
   * - ``mesh_*`` outputs, ``mesh_rst_n``
     - ``func``
     - 445 ps
     - 666 ps
     - output register in the spine, M7 over the north row, strip buffer
   * - ``ft_we_in``, ``ft_ew_in``
     - ``func``
     - 555 ps
     - 556 ps
     - about 182 um of spine, up to 149 um of the outer channel and 178 um
       over the inner bank to the register in the middle channel
   * - ``ft_ew_out``, ``ft_we_out``
     - ``func``
     - 555 ps
     - 556 ps
     - register in the middle channel, 178 um over the inner bank, up to 149 um
       of the outer channel and about 182 um of spine
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 370 ps
     - 741 ps
     - first or last register of a chain; ``scan_out`` has no setup check
   * - ``mesh_*``, ``mesh_rst_n``
     - ``scan_shift``
     - 4.01 ns
     - 5.99 ns
     - as in ``func``
   * - ``ft_*``
     - ``scan_shift``
     - 5.00 ns
     - 5.00 ns
     - as in ``func``
   * - ``scan_in``, ``scan_out``
     - ``scan_shift``
     - 3.33 ns
     - 6.67 ns
     - first or last register of a chain

.. list-table:: Bank port budgets, against the top's spine
   :header-rows: 1

   * - Ports
     - Mode
     - Outside
     - Inside
   * - ``rst_n``, ``cmd_*``, ``wr_*``, ``rd_*``, ``sts_*``
     - ``func``
     - 778 ps (70% of the period)
     - 333 ps, one register at the bank edge
   * - ``scan_*``
     - ``func``
     - 370 ps
     - 741 ps
   * - ``rst_n``, ``cmd_*``, ``wr_*``, ``rd_*``, ``sts_*``
     - ``scan_shift``
     - 7.00 ns
     - 3.00 ns
   * - ``scan_*``
     - ``scan_shift``
     - 3.33 ns
     - 6.67 ns

After the setup uncertainty a slice input path has 633 ps (mesh) or 523 ps
(feedthrough) for its wire, buffers and setup. ``por_n`` and ``rst_n`` have
no budget against the clock, and their paths to the two synchronizers are
bounded to 500 ps.

Feedthrough
-----------

The east-west link passes through exactly one register stage in each
direction, so ``ft_we_out`` is ``ft_we_in`` delayed by one cycle of ``clk``,
and ``ft_ew_out`` is ``ft_ew_in`` delayed by one cycle, in every cycle and
every reset state. The registers are never reset and have no clock gate. They
stand in the middle channels between the inner banks, west-to-east in the
north row and east-to-west in the south row, about 370 um from either edge,
and are scan flip-flops on the top's chains, so in the ``scan_shift`` mode
the link carries no mesh traffic.

Timing exceptions
-----------------

The hand-off SDC holds the exceptions below and no others. Each has its
reason written above or beside it in the constraints.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Levels and modes
     - Reason
     - Proof or test
   * - ``set_case_analysis 0`` on ``scan_enable``
     - both, ``func``
     - the test controller ties ``scan_enable`` low outside shift
     - every bench run and the gate-level runs hold it low; equivalence
       compares the netlists with it at 0
   * - ``set_case_analysis 1`` on ``scan_enable``
     - both, ``scan_shift``
     - the tester holds ``scan_enable`` high for the whole shift
     - ``make scan-shift`` shifts every chain of both levels' final netlists
   * - ``set_false_path -setup -to scan_out*``
     - slice, ``func``
     - the test controller reads ``scan_out`` only while it shifts, on
       ``scan_clk``, where the ``scan_shift`` mode times it; the hold check
       stays
     - the scan shift bench fails on any sample of ``scan_out`` taken with
       ``scan_enable`` low (``tests/cases/scan_out_low`` shows it firing)
   * - ``set_false_path -setup -from scan_in*``
     - slice, ``func``
     - every ``scan_in`` port ends at the scan input of a chain's first
       flip-flop, whose SE the mode holds at 0; the hold check stays
     - flat timing fails unless every load of ``scan_in`` is such a pin
       (``tests/cases/flat_timing_scan`` shows it failing)
   * - ``set_max_delay -ignore_clock_latency 500 -from {por_n rst_n}``
     - slice, both modes
     - asynchronous inputs into two-stage synchronizers are bounded in delay
       instead of timed against the clock
     - sign-off's crossings check holds both inputs to the synchronizer
       scheme; the bench's warm and power-on reset runs assert each reset
       alone in mid-traffic
   * - ``set_false_path -hold -from {por_n rst_n}``
     - slice, both modes
     - no hold relation exists for an asynchronous input
     - as above

The bank's ``scan_in`` and ``scan_out`` keep their setup checks in ``func``.
The test controller must read ``scan_out`` only during shift, with
``scan_enable`` high, since the project's bench asserts this only of its own
controller.
The B0 constraints add no exception. They set the hold uncertainty of every
clock to 10 ps and the transition limit to 75 ps.

Power
-----

The supplies are ``VDD`` and ``VSS``. They enter through bump pads of 16 um on
M9, with each rail's bumps on a 50 um grid. The VDD bumps stand on the grid
from (10.16, 10.16) um, half a pad inside the core's south-west corner, and
the VSS bumps are offset from them by 25 um in both directions, which gives
120 VDD and 112 VSS bumps inside the core. The slice uses every layer from M1
to M9 over its whole outline. Its signals run on M1 to M7, M8 and M9 carry
only power, and the banks take their supply from the top's grid through their
M5 straps. No chip-level wire may cross the slice.

The static drop of each rail is counted from the bumps and is shared between
the levels, since their drops add. The drop in the package and the chip's
supply network ahead of the bumps is not part of it.

.. list-table:: Static drop, each rail
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - bank, from its M5 supply pins
     - 0.7%
     - 0.50% (3.5 mV), an estimate on the macros' typical power
     - r23
   * - slice, from the bumps to the bank pins and the top's cells
     - 2.3%
     - VDD 1.86% (13.0 mV at a bank's supply pins), VSS 1.64% (11.4 mV), an
       own solve on the grid of ``44623e6`` rebuilt on r20's final database,
       not yet sign-off's (r20's grid: 7.34% and 31.1%)
     - r27
   * - bank, B0
     - 0.7%
     - from the B0 sign-off run
     - r26b

Power at the workload is 73.6 mW a bank in run r23
and 643.1 mW for the slice in run r20, both estimates on the macros'
typical-only views.

Errors
------

The slice reports uncorrectable errors with the ``err`` bit of txdat beats, to
requesters and to memory (see the Interface chapter). A writeback of a dirty
line with an uncorrectable error reaches memory with ``err`` set on the
affected beats, and memory should keep the line marked as poisoned. rxdat
carries no error bit in this interface, so a poisoned line that memory
returns on a later read is cached and delivered as good data. The chip must
handle poisoned lines on the memory side if it needs them contained.

A parity error in a tag row loses any dirty line held in a failing way field.
Only a read that misses in the row shows the error, with error beats. A read
that hits in another way of the row, or a victim write, is served without any
sign of it, and a later read of the lost line returns memory's older copy as
good data.

The crosspoint
--------------

The crosspoint port that faces the slice must do the following:

- Hold its port in reset while ``mesh_rst_n`` is low, and from power-up until
  the fourth rising edge of ``clk`` with ``por_n`` low.
- While in reset, return no credits and drive no ``valid`` to the slice, and
  set its counts of the slice's credits to zero.
- From the first cycle with ``mesh_rst_n`` high, return its credits on each
  channel that the slice sends on (1 to 16 a channel), one a cycle, and send to
  the slice only on credits that the slice has returned since.
- Go on delivering replies to transactions from before a reset. The slice
  credits and discards a reply of an older generation.

Memory must answer every memory read with two data beats, across slice
resets too. It must answer every memory write with one grant, sent once it has
reserved a write buffer for the line, and the write's two beats with one
completion, because a writeback buffer is freed only by its completion. A
slice has at most three memory writes outstanding. A write that a reset of
either input alone cuts short receives no more beats, and memory drops it as
the Interface chapter describes. Since the reset generation has two bits, a reply must reach the
slice before the fourth reset after its request, by either input alone. Both
inputs low together clear the generation, so the chip must assert them
together only at power-up, with no reply to the slice in flight. A
requester whose request was accepted before a slice reset receives no response,
and the chip must recover it by its own means.

Revisions
---------

A0 is the frozen design signed off on the base targets. B0 is an ECO script
(``flow/b0/eco.tcl``) run on the routed A0 database of each level, which meets
the B0 hold uncertainty of 10 ps and signal transition of 75 ps under these
limits:

- The clock tree is frozen.
- Cells may be added, resized or given another threshold voltage.
- At most 2% of the existing instances move.
- Hold buffers stay under 10% of the standard-cell area.
- Setup at SS and the SLVT limit of 28% are kept.

The ECO of a level is the make target ``LEVEL-b0`` and writes into
``build/b0/LEVEL``. It reads the A0 database, its extraction and the B0
constraints. Every clock net and clock buffer is kept out of repair, and
every register and clock gate keeps its cell. It repairs transitions, setup
(sizing and Vt swaps) and hold, legalizes only new and changed cells, and
routes the touched nets again globally. Its report
``build/b0/LEVEL/reports/eco.changes.rpt`` lists every instance that it
added, resized, swapped or moved, with the counts and the hold buffers' share
of the cell area. Its route stage (``flow/b0/eco_route.tcl``) then routes
the whole level again in detail along that global route, because the router
found no pin access among the A0 wires (run r26). The clock nets therefore
take new wires along their A0 guides, while the tree's cells, places and
sinks stay as they were. The slice's ECO reads the bank's B0 views and
streams the bank's B0 GDS. B0 changes no RTL and no test, so it has no patch.

B0 has its own sign-off configuration for each level
(``signoff/llc_bank_b0.toml``, ``signoff/llc_slice_b0.toml``), with the
level's locked limits. It compares the B0 layout with the A0 database for its
clock tree, pins, outline and logic, and its goals hold the moved cells to 2%
of the A0 level's cells (536 in the bank, 2,169 in the slice) and allow no
removed cell. The B0 hold uncertainty and transition limit stand in the B0
SDC (``constraints/LEVEL_b0.sdc``). The sign-off's slack check times hold with
its 10 ps, and the electrical check holds transitions to its 75 ps. The
configuration cannot raise the sdc check's bars to these figures, because
the locked clock entry binds ahead of any entry of the configuration and no
key tightens the slew limit, so that check holds the B0 SDC only to the A0
figures of 5 ps and 100 ps. ``make b0-constraints`` reads each B0 mode's
constraints and fails unless every clock has at least 10 ps of hold
uncertainty and the transition limit is at most 75 ps. The hold buffers'
share is judged by ``make hold-buffers`` and the SLVT share by ``make
slvt-share SLVT_BUILD=build/b0``, both on the B0 databases.

Known misses
------------

Only the bank's A0 revision is signed off.

.. list-table::
   :header-rows: 1

   * - Revision, level
     - Misses
     - Run
   * - A0, bank
     - sign-off ends SIGNOFF PASS, with setup +17.7 ps at SS and hold
       +2.8 ps at FF; hold is below the 4 to 6 ps by which flat timing of
       the slice reads hold inside a bank worse than the bank alone. The
       clock transition of 75 ps is missed on 7 leaf buffer inputs of the
       tree's upper levels at SS (worst 90.66 ps), 3 at TT and 2 at FF, in
       both modes, which sign-off's electrical group judges against 100 ps
       only (``make clock-transition``)
     - r42, r46, r50
   * - A0, slice
     - not routed: the placed database's global route overflows at the
       feedthrough column (2,320 after two rounds), and the last detailed
       route (r20) left 133,722 router markers, 4,239 LVS shorts and 20 DRC
       rules in the spine's centre, setup -242.1 ps at SS, hold -57.4 ps at
       FF, 2,801 pins over 100 ps and port skew 106.3 ps against 55.6 ps
     - r20, r45
   * - B0, bank
     - 4 router markers and 4 DRC markers (M4 and M2 spacing beside the
       straps left of a data macro and at the tag macro) left by the ECO's
       route; setup -9.6 ps at SS on 3 endpoints (the tag compare's status
       registers); 54 pins over the B0 transition of 75 ps, worst 206.3 ps;
       LVS clean, the frozen tree passes the clock checks, and hold is met
       under 10 ps
     - r47
   * - B0, slice
     - not run: the ECO waits for a routed A0 slice, and its run needs about
       14 GB
     - open
