Clocks, reset and scan
======================

The slice has one clock domain. Its clock input ``clk`` carries either the mesh
clock or the scan clock. The chip's clock controller selects one of them, so
the two are exclusive by construction, and the constraints of each mode define
exactly one clock on ``clk``. No clock is divided or generated inside the
slice, and both levels use the same modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Use
   * - ``func``
     - ``mesh_clk``
     - 1.111 ns
     - normal operation, ``scan_enable`` low
   * - ``scan_shift``
     - ``scan_clk``
     - 10 ns
     - scan shift, ``scan_enable`` high

Clock tree
----------

``clk`` enters at the south edge, at the middle channel of the south row. The
root runs up that channel to the centre of the spine, and a trunk runs along
the spine to the west and the east. The trunk feeds the top's registers and the
``clk`` pin of each bank. Each bank pin is fed earlier than the top's registers
by the bank's own insertion delay, as the bank's timing view gives it, so that
the registers on the two sides of a bank edge are clocked together.

Inside the bank the macro clock pins are fed about 100 ps ahead of the
flip-flops. This meets the macros' 50 ps hold without hold buffers, with margin
for the 10 ps hold uncertainty of B0, and gives the read paths out of the
macros the time that the paths into them lose. These figures rest on the
typical-only timing view of the SRAMs and are estimates (see the Pipeline
chapter).

Clock gates are ICGx1 cells behind the wrapper ``llc_clock_gate``, with their
test enable on ``scan_enable``. They gate the line buffers of the miss-status
table, the writeback buffers, the configuration masks and the staging
registers of each bank. Every clock gate is enabled while reset is asserted, so
that the registers behind it are reset too (DR-9). The feedthrough registers
have neither a clock gate nor a reset.

In the bank, the macros block M1 to M4, and M5, the bank's top layer, runs
north-south. The pin channels between the data macros therefore meet only
through the row channel under them, and the cells west and east of the tag
macro meet only above and below it. Before the tree is built, each clock gate whose registers
lie in more than one such region gets a copy for every further region
(``flow/stages/clock_gates.tcl``). A copy for a pin channel stands at the
channel's mouth, and a copy for one side of the tag macro at the centre of its
registers. Registers in the row channel over the tag macro, or in the strip
under it, stand beside no macro and reach both sides. They are split at the
tag macro's centre line, and each part gets a copy of its own at the centre
of its registers. Each copy clocks only the registers of its own region, so no
gated clock net spans two regions and no branch of the tree is detoured round
a macro. The bank's 9 clock gates have 42 copies. Clock nets are routed on M2
to M5.

Until run r18 the registers of the row channel went with the gate that stood
east of the tag macro. That net ran 123 um along the channel, one of its leaf
buffers stood below the tag macro, across it from its 14 flip-flops, and in
run r15 105 clock pins of the write buffer were over 60 ps at TT, the worst
at 200 ps in line 0.

The macro clock pins are taken off the clock net before the tree is built.
Pins within 15 um of each other share a BUFx12f leaf buffer, the leaves west
and east of their centre share a branch buffer, and a root buffer at the
centre drives the two branches. Its input is tapped from the register tree at
the level that brings the macros' lead over the flip-flops' mean nearest
100 ps, which is the clock port's own net in run r18. The tree's nets carry no
non-default rule. With BUFx4f leaves and no branch level (run r15), the leaves'
outputs reached 166 ps of transition at SS and their inputs 137 ps.

.. list-table:: Bank clock arrival at SS (run r09)
   :header-rows: 1

   * - Parasitics
     - Flip-flops, min / mean / max (ps)
     - Macros, min / mean / max (ps)
     - Macro lead (ps)
   * - placement estimates, clock stage
     - 285.8 / 317.9 / 368.3
     - 194.7 / 221.6 / 235.8
     - 96.4
   * - global route, before repair
     - 308.8 / 367.6 / 461.7
     - 226.4 / 257.4 / 281.7
     - 110.2

Without the copies (run r05), the flip-flops' arrival at SS spanned 243.9 to
467.2 ps at the clock stage and 258.8 to 685.0 ps with global-route estimates.
In run r09, 902 endpoints missed hold by up to 74 ps with global-route
parasitics. Nets between two pin channels, clock nets to the channels' gate
copies among them, then had detour buffers at waypoints beyond the core's
north edge, where the data row leaves no way through, and the global router
took them back down one channel and up the other. Waypoints now lie inside
the core. With that, the scan chains stitched again by gate copy (see Scan)
and the floorplan of run r13, the flip-flops arrive at SS between 296.5 and
436.4 ps with global-route parasitics (mean 342.7 ps, macros 90.2 ps ahead),
and 177 endpoints miss hold by up to 23.8 ps at FF before repair. The route
stage repairs hold against those parasitics, with 69 buffers in run r13e.
These figures rest on the SRAMs' typical-only views and are estimates.

Slice clock tree
----------------

The tree builder first builds the top's register tree from ``clk``, with the
bank clock pins taken off the net, and the clock stage then cuts the port's
net in front of that tree (``flow/llc_slice/clock_trunk.tcl``):

- The root is a chain of BUFx16f buffers, at most 65 um apart, from the pin up
  the middle channel of the south row to the spine's centre line. The
  repeaters that clock net repair had put on the wire from the pin to the
  tree's roots are removed.
- At the centre of the spine the root feeds two delay lines of BUFx4
  buffers, one to the roots of the register tree and one to the bank trunk.
- The bank trunk runs along the spine's centre line in two levels, a quarter
  and a half of the bank row from the root, then to a buffer over each bank
  column and a buffer at each bank's clock pin, just clear of the bank's halo.
- The delay lines are made long enough that the bank pins' mean arrival
  leads the registers' mean by the bank's insertion delay at SS. The
  insertion delay is the rising max clock tree path of the bank's timing
  view.
- Each column's branch then gets as many buffers as bring the bank's
  registers (pin arrival plus insertion delay) nearest the mean arrival of
  the spine's flip-flops over the bank's width. The tree builder clocks the
  flip-flops over the outer columns up to 50 ps later than those in the
  middle.

The clock stage's report ``build/llc_slice/reports/cts.clock.rpt`` gives the
arrivals of the flip-flops and bank pins at each corner, and for each bank
the skew across its edge: pin arrival plus view insertion less the mean of
the flip-flops beside it. The bank view's insertion delay is 334.4 ps at SS
and 226.8 ps at FF, from the bank's clock-tree database. The bank's own
report gives its flip-flops' mean as 328.4 ps at SS and 193.5 ps at FF, so
at FF the bank's flip-flops are clocked about 33 ps earlier than the skews
below assume.

.. list-table:: Slice clock arrival after the clock stage, placement estimates (run r10)
   :header-rows: 1

   * - Corner
     - Flip-flops, min / mean / max (ps)
     - Bank pins, min / max (ps)
     - Skew across the bank edges (ps)
   * - SS
     - 749.4 / 789.2 / 869.3
     - 458.4 / 490.7
     - -6.4 to +14.2
   * - FF
     - 459.8 / 492.5 / 560.6
     - 294.4 / 313.3
     - +9.7 to +31.1

The root has five buffers, the register line eight and the bank line one,
and the west column's branch carries one trim buffer. The tree builder's
leaf clusters are at most 25 um across, which took the spread at the
flip-flops from 141 to 120 ps at SS. The latest sink is a mesh port register
(``mesh_txrsp_flit[7]``). Since the port budgets count from the mean arrival,
the mesh inputs miss hold by up to 119 ps before repair. One trim buffer
moves a column by about 25 ps at SS, which bounds the skew across the bank
edges. The whole insertion of the top's flip-flops is about 790 ps at SS, of
which the root takes about 160 ps and the register line about 200 ps. Beyond the root, about 640 ps of
clock path on each side of a bank edge is unshared, and the 5% derates make
that about 60 ps of the setup and hold margin of every path across it.

Reset
-----

.. list-table::
   :header-rows: 1

   * - Input
     - Kind
     - Reset generation
   * - ``por_n``
     - power-on, active low, asynchronous
     - advanced by one at the end of a reset
   * - ``rst_n``
     - warm, active low, asynchronous
     - advanced by one at the end of a reset
   * - both together
     - power-up
     - cleared to 0 while both are low

Each input passes through its own two-stage synchronizer in the top, and either
one resets the whole slice. Every register uses a synchronous reset, because
the kit's scan flip-flops have no other. However short the input pulse, the
internal reset lasts at least as many cycles as the reset pipeline to the banks
is deep, plus one, so that every register of both levels is in reset in a
common cycle (DR-8). The internal reset also drives ``mesh_rst_n``, so the
crosspoint port that faces the slice leaves reset in the same cycle as the
slice. A reset input asserted again before ``mesh_rst_n`` rises either extends
that reset, which then counts once for the generation, or gives a second reset
right after it.

What the slice's ports show while ``mesh_rst_n`` is low, and from power-up, is
given in the Interface chapter (Reset). After reset each receiver returns its
full credit count, one credit a cycle, and each sender's count starts at zero.
The first transfer on a channel therefore happens in the first cycle in which its sender holds a credit. Each
bank first writes its 64 tag rows as invalid and only then returns its command
and write credits, so no lookup reaches a bank earlier than 64 cycles after the
bank leaves reset. Requests accepted in the meantime wait in the request queue.

A reset of the slice has these effects:

- Every request accepted before the reset is lost without a response.
- Every line in the cache is lost, dirty lines included.
- Every way mask returns to ``0xFF``.
- The reset generation is advanced by one, or cleared to 0 if both inputs were
  low together.
- The crosspoint port that faces the slice is reset through ``mesh_rst_n``.
- The feedthrough goes on passing mesh traffic in both directions.

Every slice transaction number (memory reads, memory writes and data grants)
carries the two-bit reset generation. An rxdat or rxrsp transfer of another
generation is credited and discarded, so a reply to a transaction from before a
reset of either input alone cannot reach an entry or buffer that has been
reused since (DR-7). The generation returns to the same value after four such
resets, so a reply that outlives four of them would be taken as current. A
register without a reset would hold an unknown generation from power-up, so
the generation is cleared while both inputs are low together. The chip asserts
both only at power-up, when no reply is in flight.

Scan
----

Every register is a scan flip-flop, the feedthrough registers included. Each
bank has four chains and the top has eight, which gives the slice 40 chains on
``scan_in[39:0]`` and ``scan_out[39:0]``, numbered as in the Interface chapter.
``scan_enable`` selects shift, and it is held low in the ``func`` mode. Shift
runs on ``scan_clk``. No chain ends on the first stage of a synchronizer.

SRAMs, clock gates and synchronizers sit behind wrappers, so that each kind of
kit cell is instantiated in one module.

Chains are stitched by the placement stage, after global placement and the
level's own placement steps (the slice buffers its feedthrough links
first), and the flow writes their order to ``build/LEVEL/scan_chains.tsv``. Flip-flops are
taken clock gate by clock gate, from west to east, and within a clock gate in
columns 5 um wide, up one column and down the next. The whole order is then
cut into chains of equal length. Neighbours on a chain thus mostly share a
leaf of the clock tree, which keeps the hold buffers on shift paths few. A
flip-flop whose data input comes straight from an input port, through
buffers and inverters only, never ends a chain, so no synchronizer's first
stage can drive a scan output.

In the bank the clock stage gives clock gates copies by region, so flip-flops
of one gate that were neighbours at placement can sit behind two copies. The
clock stage therefore stitches the bank's chains again once the tree is built.
The placement order stands within each copy, the copies follow each other by
the mean position of their flip-flops in that order, and the result is cut
into the same four chains with the same rule for their ends. Links between
two copies are then one for each copy, and buffers that served only the old
links are removed. The clock stage writes the new order to the same file.

The kit's scan flip-flop has only an inverted output, and the scan input of
each flip-flop is the ``QN`` of the one before it. A flip-flop at position
``p`` of a chain (0 next to ``scan_in``) therefore holds the bit shifted in
inverted when ``p`` is odd, and ``scan_out`` gives the last flip-flop's state
inverted. The port buffers at both ends do not invert.

A chain of odd length thus gives out the inverse of what it was given, and a
chain of even length gives it unchanged.

.. list-table:: Chains of the bank (run r05)
   :header-rows: 1

   * - Chain
     - Ports
     - Flip-flops
     - Output against input
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,185
     - inverted
   * - 1, 2, 3
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,186 each
     - unchanged

The top's eight chains take ``scan_in[39:32]`` and ``scan_out[39:32]``, whose
ports reach no register of a bank. The first stages of the two reset
synchronizers stand inside chain 34, and no chain ends on either.

.. list-table:: Chains of the top (run r10)
   :header-rows: 1

   * - Chain
     - Ports
     - Flip-flops
     - Output against input
   * - 32, 36
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,534 each
     - unchanged
   * - 33, 34, 35, 37, 38, 39
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,535 each
     - inverted

Timing exceptions
-----------------

Each mode's constraints carry the exceptions below, each with its reason in a
comment beside it. A false path inside the one clock of a mode rests on the
check named in the last column, which has a bad case in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Exception
     - Reason
     - Check
   * - both
     - ``func``
     - ``scan_enable`` held at 0
     - the test controller holds it low in normal operation
     - none, a case constant
   * - both
     - ``scan_shift``
     - ``scan_enable`` held at 1
     - the test controller holds it high through the shift
     - none, a case constant; flat timing holds it at the flip-flops' SE
       pins and leaves the clock gates' SE pins free, so that the registers
       behind the gates are clocked
   * - slice
     - ``func``
     - no setup check to ``scan_out``
     - ``scan_out`` is read only during shift, on the scan clock
     - the scan shift bench fails on a sample of ``scan_out`` taken with
       ``scan_enable`` low (``scan_out_low``)
   * - slice
     - ``func``
     - no setup check from ``scan_in``
     - every ``scan_in`` ends at the scan input of a chain's first flip-flop,
       whose data input is selected while ``scan_enable`` is low
     - flat timing fails unless every load of ``scan_in`` is an SI pin whose
       SE is held at 0 (``flat_timing_scan``)
   * - slice
     - both
     - ``por_n`` and ``rst_n`` bounded to 500 ps, without a hold check
     - asynchronous inputs into two-stage synchronizers
     - the sign-off's crossing check of the synchronizers

The bank's constraints hold no false path, multicycle path or delay bound.
Its scan ports keep their setup and hold checks in both modes, with a third of
the period outside the bank.
