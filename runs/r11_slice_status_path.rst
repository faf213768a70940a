Bank status path of the slice
=============================

Run r11 timed the bank-to-top paths that run r10 found with the bank's
clock-tree views, moved them into two cycles in the RTL and placed the slice
twice (runs r11 and r11b). The bank was built in the same tree with ``make llc_bank-cts`` and
``make llc_bank-abstract ABSTRACT_SOURCE=4_cts``, and every slice figure
below uses those views (max clock tree path 334.4 ps at SS). OpenROAD ran
with 4 threads on a shared machine.

Cause
-----

In r10 the twenty worst paths ran from ``u_bank0/sts_id`` at the west end of
the spine to the request queue's ``line_bit`` registers: about 360 ps of spine
wire and repeaters, then the whole lookup resolve (the slot's op, need of an
entry, the reservation, the allocation pick, the allocated slot's same-line
bits for every queue row). On the synthesized netlist of the merged branch
(commit ``81cfa0c``) the worst path through any bank's ``sts_`` pins had
+138.3 ps of zero-wire slack, to ``reserve[0]``, and placement takes some
500 ps from such a path.

Changes
-------

The miss-status table now reads the lookup status from a register of its own
at the top (``g_status[*].result_*``, commit ``c4f8f65``). Nothing but wire
lies between the bank pins and that register, and the slot and op of the
request are decoded ahead of it (commit ``5934ce1``). A lookup resolves one
cycle later, so a miss sends its memory read a cycle later. Hits keep their
11 cycles, because the txdat arbiter still takes the status straight from the
spine.

An allocated request keeps its queue slot, still issued, until its entry
loads its fields a cycle after the allocation. The queue copies that slot's
same-set and same-line bits into the entry's column in the load cycle, from
registers, instead of from the allocation in the status cycle. The slot holds
the set against the issue decision in that cycle, and the reservation is
still released at the allocation. A request enqueued in the allocation cycle
is compared with the entry's old address and corrected by the copy.

The txdat arbiter's acknowledge of the line buffers, the writeback buffers
and the configuration read had waited on the bank pick of lines whose status
arrived in the same cycle. Such a line now takes the slot only when no other
source wants it, and competes from the next cycle otherwise, so the
acknowledge and the serve loop behind it start at registers.

The reservation has a registered flag beside its one-hot register, so the
allocation decision does not OR the sixteen bits. A registered set of the
crossbar's credit and return flags was also tried. It left the zero-wire
figure at +167.7 ps instead of +191.6 ps and was dropped.

.. list-table:: Zero-wire setup at SS with the clock-tree views
   :header-rows: 1

   * - Figure
     - ``81cfa0c``
     - ``c4f8f65``
     - ``5934ce1``
     - ``5111f8e``
   * - worst path through a bank's ``sts_`` pins (ps)
     - +138.3, to ``reserve[0]``
     - +365.1, to ``u_txdat_arb.stage1``
     - +385.2, to ``u_txdat_arb.stage1``
     - +416.5, to ``u_txdat_arb.stage1``
   * - slice WNS (ps)
     - +135.2
     - +180.8
     - +191.6
     - +202.2
   * - worst path of the slice
     - ``u_xbar.command_count`` to ``return_used``
     - ``u_xbar.command_count`` to ``u_mshr.free_one``
     - ``u_xbar.command_count`` to ``command_count``
     - ``u_xbar.command_count`` to ``command_count``

Zero-wire slack is OpenSTA on the synthesized netlist with the functional
constraints and ideal clocks. Its figures move by some 20 ps from one
synthesis to the next without a change to the logic in question.

Placement
---------

The first ``make llc_slice-place ABSTRACT_SOURCE=4_cts`` on ``c4f8f65``
stopped after global placement (1,478 s)::

   Error: place.tcl, 27 feedthrough: a net after place110642 has 0 loads, expected one

The merged branch joined the flow that stitches the chains after the level's
own steps with the feedthrough walk that leaves scan-in loads out. Before
stitching, every flop's scan-in sits on its own D net, so the walk dropped
each feedthrough register from its own link. The walk now keeps a flop whose
D is on the net (commit ``e1c01c5``), and on the floorplan database it moved
all 600 registers.

The second attempt, on ``5934ce1``, ran for 4,305 s at a peak of 5.5 GB. It
stitched eight chains of 1,610 or 1,611 flip-flops and placed the slice at
218,518 um2 with the banks (72%). Setup repair started from -212.4 ps on 294
endpoints, against -478.2 ps on 1,350 in r10, and took 1,776 s::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -212.375 |   -27349.6 |   -25898.4 |    294 | u_xbar.return_used\[7\]$_SDFF_PP0_/D
    final |      97 |     668 |      239 |      9 |   358 |    +0.0% |  -82.010 |    -3163.4 |     -910.6 |     58 | u_txdat_arb.stage1\[16\]$_SDFF_PP0_/D
   worst slack max -76.2
   tns max -784.7
   worst slack min 21.9

.. list-table:: Slice after placement at SS, bank views from its clock-tree database
   :header-rows: 1

   * - Figure
     - r10 (``cd8134e``)
     - r11 (``5934ce1``)
   * - setup WNS (ps)
     - -405.0
     - -76.2
   * - setup TNS (ps)
     - -233,000
     - -785
   * - failing endpoints after repair
     - not counted
     - 56
   * - hold WNS (ps)
     - +25.7
     - +21.9
   * - slew violations
     - not counted
     - 477
   * - area with macros (um2)
     - 218,935
     - 218,518
   * - run time, peak memory
     - 3,825 s, 5.5 GB
     - 4,305 s, 5.5 GB

The bank-to-top paths are no longer the worst. Through the ``sts_`` pins
that feed the status register the worst slack is +646.3 ps, and through
``rd_``, ``cmd_credit`` and ``wr_credit`` it is +240.3 ps or more. The 56
failing endpoints fall in four groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start
     - Worst slack (ps)
   * - ``u_txdat_arb.stage1`` id bits, ``u_txdat_port.held``
     - ``u_mshr.serve_offer``, and ``u_bank3/sts_data`` through the return pick
     - -76.2
   * - ``scan_out[13]``, ``scan_out[12]``
     - ``u_bank3/scan_out``
     - -58.9
   * - ``reserve``, ``reserved``, ``u_xbar.command_count``, ``spine_mask``, ``return_used``, ``u_mshr.free_one``, ``free_two``
     - ``stage_bank``, ``stage_valid``, ``u_xbar.command_count``, ``return_used``
     - -30.2
   * - total
     -
     - 56 endpoints, -784.7 ps

The first group meets in the select between a bank line's requester and the
other sources' in front of ``stage1``. From the serve offer the path crosses
the serve arbiter and the requester select of the line buffers, and from a
bank's ``sts_data`` it crosses about 260 ps of spine wire and the return
pick::

      89.9 v u_bank3/sts_data (llc_bank)
     350.9 v wire115833/Y (BUFx12_ASAP7_75t_L)
     633.0 ^ _080249_/Y (AND2x4_ASAP7_75t_L)
    1042.3 ^ _101854_/Y (OAI21x1_ASAP7_75t_L)
    1131.2 v u_txdat_arb.stage1[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
           -75.9   slack (VIOLATED)

The second is a port path of the functional mode: the last flop of a bank's
chain drives ``scan_out`` at the south edge through about 560 ps of
repeaters, against a budget of 370 ps outside the slice. The third is the
issue decision and the credit counts, as in runs r08 and r09.

The requester select now sits one stage later, between ``stage1`` and
``stage2`` (commit ``5111f8e``), and run r11b placed that commit in 3,268 s.
Setup repair started from -227.5 ps on 264 endpoints and took 921 s::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -227.520 |   -34820.4 |   -21523.4 |    264 | u_xbar.spine_mask\[1\]$_DFF_P_/D
    final |      33 |     401 |      112 |      6 |   172 |    +0.0% |  -92.039 |   -12077.4 |    -4669.4 |    121 | u_xbar.spine_mask\[1\]$_DFF_P_/D
   worst slack max -87.8
   tns max -4167.3
   worst slack min 27.5

.. list-table:: Runs r11 and r11b after placement at SS
   :header-rows: 1

   * - Endpoints
     - r11 (``5934ce1``), worst slack (ps)
     - r11b (``5111f8e``), worst slack (ps)
   * - txdat slot and port registers (``stage1``, ``held``)
     - -76.2
     - -18.8, from ``fail_request``
   * - any path through a bank's ``sts_`` pins
     - -75.9
     - +38.9
   * - ``scan_out[13]`` from ``u_bank3``
     - -58.9
     - -55.0
   * - issue decision and credit counts (``spine_mask``, ``command_count``, ``return_used``, ``reserve``, ``mshr_wait``, ``requester_count``)
     - -30.2
     - -87.8
   * - slice WNS, TNS, failing endpoints
     - -76.2, -785, 56
     - -87.8, -4,167, 109
   * - hold WNS, slew violations, area with macros
     - +21.9, 477, 218,518 um2
     - +27.5, 443, 218,502 um2

The change did what it was for: the txdat group and the bank's status pins
pass or nearly pass. The issue decision, whose logic did not change between
the two commits, lost 58 ps to this placement and is now the worst group. Its
paths start at the miss-status entries' requester counts, which decide
whether a read can merge, and run through the ready bits and the age pick to
the spine command register, the credit counts and the reservation::

     u_mshr.g_entry[4].requester_count[0]$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L)
     u_xbar.spine_mask[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           -87.8   slack (VIOLATED)

That is the next work for the RTL, with the ``scan_out`` port path, which
sits at the bar in both runs.

Function
--------

``make bench`` passed on ``5934ce1`` with the new case: all 12 runs,
coverage and mutants. The uncontended hit took 11 cycles, and the workload
run measured 96 lookups, 96 txdat beats and 96 rxdat beats per hundred cycles
(97 each before). The mutant draw changed with the netlist. Its survivor 4,
``u_req_queue.fail_rid[13]`` stuck at 0, had no test, since the bench's own
failed reads come from sources below 32. ``tag_fail_source.case`` sends a
failed read from source 37. It then caught 29 of 30 mutants
(19 of 20 control mutants), and coverage was 99.8% of lines and 99.6% of
branches. The two survivors are those that the README lists. On ``5111f8e`` the
bench passed again with the same hit latency, workload figures and coverage,
and caught 28 of 30 mutants (19 of 20 control mutants), the third survivor
being the writeback buffer's buffer-live term that the README also lists.

``make model`` found no error (pipeline model 318,429 states in 199 s against
253,982 in 158 s before), and ``make -C model faults`` gave a counterexample
for every switch, the new ``COPY_AT_LOAD`` among them.

Not done or not checked
-----------------------

- The slice misses the -56 ps bar after placement: -76.2 ps on ``5934ce1``
  (r11) and -87.8 ps on ``5111f8e`` (r11b), the latter on the issue decision.
- The bank's ``scan_out`` to the south edge fails in the functional mode
  (-58.9 ps) and needs the floorplan, the chain ends or the port budget, not
  the status path.
- No clock tree, hold at FF, routing or scan-shift timing was run on this
  placement. Its hold figure is at SS with ideal clocks.
- The figures rest on the bank's clock-tree views, whose macro timing is the
  SRAMs' typical-only model, so they are estimates.
- The registered status and the load-cycle copy change the cycle behaviour of
  the top. The pipeline model and the bench cover them, but the change has
  not had a design review of its own.
- Two further changes were tried on the zero-wire netlist only and dropped:
  registered credit and return flags in the crossbar (+167.7 ps), and those
  flags with a one-hot bank per queue slot (+158.6 ps), against +191.6 ps
  without either.
