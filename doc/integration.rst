Integration notes
=================

The chip places the slice once in each of its 64 tiles, as a hard block with
its mesh ports to the north, facing the tile's crosspoint, and the east-west
mesh link passing through it from the west edge to the east edge. The planned
outline is 740 x 370 um (see the Floorplan chapter for its derivation).

Views
-----

Each revision, A0 and B0, is delivered with the views below. The views of the
two revisions have the same outline and pins, because the B0 changes are an
ECO that keeps the clock tree and moves no pin.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the slice with its eight banks
   * - LEF
     - abstract with pins, blockages and the M9 supply pads
   * - Liberty
     - timing view at the slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C)
       and typical (TT, 0.7 V, 25 C) corners, one file a corner, each written
       in a session with that corner alone
   * - netlist
     - gate-level Verilog of both levels, with scan
   * - SPEF
     - parasitics of the routed slice and of each bank
   * - SDC
     - constraints of the ``func`` and ``scan_shift`` modes

The Makefile builds these views for each revision. So far only the bank's
abstract and its Liberty views at SS, TT and FF have been built, from the
placed bank with ideal clocks (``make llc_bank-abstract``), for the slice's
placement. They carry no clock insertion delay and are not for hand-off.

Port timing
-----------

Port budgets count from the mean clock arrival at the slice's port registers.
Each input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and each output as
loaded with 5 fF. The time inside the slice is the period less the budget
outside it, and it holds the 33 ps setup uncertainty together with the
register's setup time (inputs) or clock-to-output (outputs).

.. list-table::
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
     - about 370 um of spine to the register at its middle
   * - ``ft_ew_out``, ``ft_we_out``
     - ``func``
     - 555 ps
     - 556 ps
     - register at the middle of the spine, about 370 um of spine
   * - ``scan_in``, ``scan_enable``, ``scan_out``
     - ``scan_shift``
     - 3.33 ns
     - 6.67 ns
     - first or last register of a chain

After the setup uncertainty an input path has 633 ps (mesh) or 523 ps
(feedthrough) for its wire, buffers and setup. The feedthrough delays each
direction by exactly one cycle, and its registers are never reset. ``por_n``
and ``rst_n`` are asynchronous. They have no budget against the clock, and
their paths to the two synchronizers are bounded to 500 ps.

Clock
-----

``clk`` enters at the south edge. In the ``func`` mode it carries the mesh
clock at 1.111 ns and in the ``scan_shift`` mode the scan clock at 10 ns. Its
transition must not exceed 75 ps. Because the port budgets count from the
slice's port registers, the chip must clock its crosspoint registers and the
feedthrough registers of the neighbouring tiles together with them. It does so
by delivering ``clk`` to the slice pin earlier by the slice's insertion delay,
which the slice's Liberty view gives. The slice applies the same rule to each
of its banks. The measured insertion delay will be entered in the Clocks
chapter.

Reset and the crosspoint
------------------------

``por_n`` and ``rst_n`` are active low and may be asserted and released at any
time. Every reset inside the slice is synchronous, so ``clk`` must run while
either input is low and until ``mesh_rst_n`` has risen. An input held low for
two cycles of ``clk`` is always seen. A pulse of one cycle is seen when it meets
the synchronizer's setup and hold.

The crosspoint port that faces the slice must do the following:

- Hold its port in reset while ``mesh_rst_n`` is low. ``mesh_rst_n`` is
  synchronous to ``clk`` and is timed like the other mesh outputs.
- While in reset, return no credits and drive no ``valid`` to the slice, and
  set its counts of the slice's credits to zero.
- From the first cycle with ``mesh_rst_n`` high, return its credits on each
  channel that the slice sends on (1 to 16 a channel), one a cycle, and send to
  the slice only on credits that the slice has returned since.
- Go on delivering replies to transactions from before a warm reset. The slice
  credits and discards a reply of an older generation.

Memory must answer every memory read with two data beats, across slice
resets too. It must answer every memory write with one grant, sent once it has
reserved a write buffer for the line, and the write's two beats with one
completion, because a writeback buffer is freed only by its completion. A
slice has at most three memory writes outstanding. A write that a warm reset
cuts short receives no more beats, and memory drops it as the Interface chapter
describes. Since the reset generation has two bits, a reply must reach the
slice before the fourth warm reset after its request. A
requester whose request was accepted before a slice reset receives no response,
and the chip must recover it by its own means.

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

Scan
----

The scan ports are ``scan_enable``, ``scan_in[39:0]`` and ``scan_out[39:0]`` at
the south edge, 40 chains numbered as in the Interface chapter. The chip's test
controller holds ``scan_enable`` low in the ``func`` mode and high during shift,
and shifts with the scan clock on ``clk``. It must read ``scan_out`` only
during shift, with ``scan_enable`` high. In the ``func`` mode ``scan_out``
follows the last flip-flop of each chain and has no setup check against the
mesh clock. Every ``scan_in`` port ends at the scan input of a chain's first
flip-flop, which takes its data input while ``scan_enable`` is low, so
``scan_in`` has no setup check in the ``func`` mode either. Both keep their
hold checks, and both are timed against the scan clock in the ``scan_shift``
mode. The chain lengths will be entered in the Clocks chapter from the scan
insertion run.

Power and layers
----------------

The supplies are ``VDD`` and ``VSS``. They enter through bump pads of 16 um on
M9, with each rail's bumps on a 50 um grid. The 3% static drop of each rail is
counted from the bumps, and the drop in the package and the chip's supply
network ahead of the bumps is not part of it.

The slice uses every layer from M1 to M9 over its whole outline. Its signals
run on M1 to M7, and M8 and M9 carry only its power. No chip-level wire may
cross the slice, and the east-west mesh link passes through the slice's own
feedthrough.

Revisions
---------

A0 is the frozen design signed off on the base targets. B0 is an ECO script run
on the routed A0 database of each level, which meets the B0 hold uncertainty of
10 ps and signal transition of 75 ps under these limits:

- The clock tree is frozen.
- Cells may be added, resized or given another threshold voltage.
- At most 2% of the existing instances move.
- Hold buffers stay under 10% of the standard-cell area.
- Setup and the SLVT limit are kept.

Each ECO reports the instances that it changed. The B0 views of the bank feed
the B0 ECO of the slice.
