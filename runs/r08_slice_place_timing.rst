Slice placement after the merged design's timing fixes
======================================================

Runs r08 to r10 placed both levels with ``make llc_slice-place
ABSTRACT_SOURCE=3_place``, the bank's views taken from its placed database.
They follow run r07 (commit ``831732a``, slice WNS -85.0 ps), whose three
failing groups were the txdat column merge, the failed-read serve path and
the reservation check in the allocation decision. Unlike r07, these runs
include the flow's scan stitching after global placement. None of them
reached the bar of -56 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
     - r09
   * - commit
     - ``831732a``
     - ``1fe340f`` (RTL of ``9e85090``)
     - ``1f5c0ea``
   * - slice zero-wire setup WNS (ps)
     - +193.9
     - +117.1
     - +178.4
   * - slice setup repair start (ps, endpoints)
     - -162.7, 1,994
     - -249.8, 1,114
     - -221.1, 604
   * - slice setup WNS (ps)
     - -85.0
     - -92.6
     - -127.3
   * - slice setup TNS (ps)
     - -39,100
     - -52,326
     - -24,258
   * - slice hold WNS (ps)
     - +14.9
     - +35.8
     - +36.2
   * - slice slew violations
     - 360
     - 386
     - 394
   * - slice area with macros (um2)
     - 219,006
     - 218,427
     - 218,384
   * - slice placement run time, peak memory
     - 4,995 s, 5.5 GB
     - 2,988 s, 5.5 GB
     - 3,542 s, 5.5 GB
   * - slice setup repair run time
     - 2,770 s
     - 896 s
     - 1,413 s
   * - bank setup WNS, TNS, hold (ps)
     - +78.5, 0, +3.2
     - +22.1, 0, +11.2
     - same database as r08
   * - bank placement run time
     - 242 s
     - 278 s
     - not rerun

Zero-wire slack is OpenSTA on the slice's synthesized netlist at SS with the
bank's placed view and the functional constraints, before placement. All other
figures are at the slow corner with ideal clocks after ``estimate_parasitics
-placement``. The bank's RTL did not change. Its figures moved with the
flow's changes since r07, scan stitching among them, which were not traced
further. Its worst path runs from the tag macro to a check-bit
macro, so the bank's figures rest on the SRAMs' typical-only views and are
estimates. Its zero-wire slack on the same netlist is +35.5 ps.

Feedthrough step and scan chains
--------------------------------

The first attempt of r08 stopped in the slice's own placement step::

   Error: place.tcl, 32 feedthrough: a net after ft_we_out\[0\]$_DFF_P_ has 2 loads, expected one

The scan chains are now stitched before that step, so a feedthrough
register's output also drives the scan-in of the next flop of its chain. The
step's walk along each link now leaves out scan-in pins and scan-out buffers,
which stay on the register's net when the link is taken apart (commit
``1fe340f``). The moved registers keep their places in the chains, which were
ordered by location before the move, so their chain links are long. Scan-shift
timing was not checked.

Column merge
------------

In r07 the ``mesh_txdat_flit`` register failed at -85.0 ps. Each bank's
select was one register in the middle of the spine whose 256 loads were
buffered to the column (277 ps to the first AO22), and mapping folded the
whole merge into one AO22 and AO221 chain that visited all four columns
before returning to the register::

      0.0 ^ u_txdat_arb.stage3[28]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
    277.4 v _062417_/B1 (AO22x2_ASAP7_75t_L)
    458.6 v _062418_/C (AO221x2_ASAP7_75t_L)
    648.0 v _062419_/C (AO221x2_ASAP7_75t_L)
    851.1 v _062420_/C (AO221x2_ASAP7_75t_L)
    983.6 v _065890_/A1 (AO21x2_ASAP7_75t_L)
   1140.4 v mesh_txdat_flit[164]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
           -85.0   slack (VIOLATED)

Every bank now has a select register for each 32-bit group, placed by that
group's gates and kept apart in synthesis, and the four column sums are kept
nets. The netlist maps each bit as an AO22 per column, an OR4 and the OR of
the other sources (commit ``ae3a897``). In r08 the worst path into the flit
register starts at a line buffer's read port and has +278.3 ps, and
``wb_write_data`` (-54.2 ps in r07) no longer fails. A first version that also kept the sums of each spine half left 256 OR
gates without loads, because mapping built the last OR from the columns
directly, so only the column sums are kept.

Failed-read serve path and reservation check
--------------------------------------------

In r07 the queue's valid bits reached ``u_mshr.serve_stage1``,
``serve_count``, ``u_txdat_arb.stage1`` and the queue's own ``respond`` and
``freed`` bits (-70.4 ps) through the choice of the oldest failed read, the
serve request and the whole txdat slot arbitration. The choice is now
registered (commit ``f71d020``). A failed read is offered one cycle later than
before, and the request drops for the cycle after each beat is taken.

The entries' live bits reached ``u_mshr.held_status`` (-66.2 ps) and the
queue's miss-status compares (-62.7 ps) through the adder that counted free
entries. The one, two and three free flags are now counted a cycle ahead and
registered (commit ``9e85090``), and the simulation asserts that they match
the live bits. In r08 ``held_status`` is at -36.6 ps, now from the queue's op
fields.

Serve requests and merged requesters
------------------------------------

In r08 the failed-read start points were gone, and the worst paths began at
the entries' requester counts. Two groups failed, each about 40 cells deep:

.. list-table::
   :header-rows: 1

   * - Endpoints in r08
     - Pins
     - Worst slack (ps)
   * - serve loop (``serve_count``, queue ``freed``, ``respond``, ``valid``, ``serve_stage1``, serve arbiter, txdat ``stage1``, ``fail_second`` and others)
     - 151
     - -92.6
   * - ``requester`` slots
     - 360
     - -85.7
   * - ``return_used``, ``spine_mask``, ``reserve``, ``config_read_rid``, ``command_count``
     - 78
     - -81.6
   * - queue miss-status compares (``set_bit``, ``line_bit``)
     - 256
     - -64.7

The first group is the serve loop: the compare of an entry's serve count with
its requester count, the serve request, the txdat slot arbitration and the
acknowledge back into the entries and the queue. The requester slots and the
spine and crossbar registers are loaded by the issue decision, whose merge
test reads the same requester counts. One of those paths passes 20 BUFx2 in
series that setup repair inserted within 3 um (``rebuffer120868`` to
``rebuffer120887``), 460 ps in all::

     53.4 ^ u_mshr.g_entry[5].requester_count[1]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
    334.6 v _067561_/Y (INVx1_ASAP7_75t_L)
    793.4 v rebuffer120834/Y (BUFx2_ASAP7_75t_L)
   1140.5 v _097064_/Y (AO21x1_ASAP7_75t_L)
           -85.7   slack (VIOLATED)

With that chain and the requester counts left out, the issue decision's
endpoints still failed at up to -83.5 ps from other registers
(``stage_valid``, the entries' ``loaded`` and ``beat_in`` bits). The same
paths had 77 ps less zero-wire slack in r08's netlist than in r07's: the
mapper's own worst path is about 3.8 ns on both netlists, so it gives the real
paths no delay target, and their depth moves from one synthesis to the next.

Each entry's serve request is now a register, counted a cycle ahead: an entry
whose beat is taken requests its next beat, and a fill beat or a merge raises
the request a cycle later. A merged requester is written a cycle after its
merge, off the issue decision's end, and the simulation asserts that no slot
is served in the cycle it is written (commit ``1f5c0ea``). Run r09 places that
commit.

Run r09 lost WNS and gained TNS. The requester slots no longer fail
(``merge_write_rid`` is at -36.6 ps), ``held_status`` is at -0.2 ps, and TNS
fell to -24.3 ns on 604 endpoints at the start of setup repair. The serve
loop is now worst at -127.3 ps, from the failed-read request register::

     59.3 v fail_request$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
    353.5 v _082344_/Y (AO21x2_ASAP7_75t_L)
    983.5 ^ _082577_/Y (NOR3x2_ASAP7_75t_L)
   1176.2 ^ _083448_/Y (AOI21x1_ASAP7_75t_L)
   1176.2 ^ u_mshr.serve_offer[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
           -127.3   slack (VIOLATED)

Registering the requests took about 250 ps of compare off the loop, but the
loop itself, from any other source's request through the block on new bank
lines, the bank rotation and pick and the acknowledge back into the serve
registers, takes about 1,100 ps once placed. Setup repair stopped at
-128.8 ps after resizing 87 cells. The other groups of r09:

.. list-table::
   :header-rows: 1

   * - Endpoints in r09
     - Pins
     - Worst slack (ps)
   * - serve loop (``serve_offer``, ``serve_stage1``, ``serve_count``, queue ``freed``, ``respond``, ``valid``, txdat ``stage1``, writeback ``beat_sent`` and others)
     - 155
     - -127.3
   * - queue miss-status compares (``set_bit``, ``line_bit``)
     - 252
     - -79.9
   * - issue decision (``spine_mask``, ``requester_count``, ``reserve``, ``command_count``, ``config_read_rid``, ``return_used`` and others)
     - 115
     - -77.8

The compares start at the queue's op fields and lost 15 ps between r08 and
r09 without a change to their logic. The issue decision's outputs start at
the spine command register.

The block on new bank lines now comes from the flag of a source that lost the
slot, gated by the credit count alone, so the bank pick no longer waits on the
other sources' requests (commit ``827620b``). Every such request stays up
until it is taken, and a flag left by one that drops while credits are there
is cleared a cycle later. Run r10 places that commit. It was still running
when this record was written (log ``build/llc_slice/logs/3_place.log``), so
its figures are not given here.

``make bench`` passed on every commit placed here: all 12 runs, 97% of the
peak lookups, txdat and rxdat beats in the workload run, and 11 cycles to the
first beat of an uncontended hit. On ``827620b`` it covered 99.8% of lines and
99.6% of branches and caught 29 of 30 mutants (18 of 20 control mutants).

Not checked in these runs: the clock tree, hold at FF, routing and scan-shift
timing.

.. image:: ../doc/images/llc_slice_place.png
