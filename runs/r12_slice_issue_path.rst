Issue decision of the slice
===========================

Run r12 placed the slice after the issue decision was taken off the paths
that run r11b found, and run r12b placed it again after two further changes.
Both used ``make llc_slice-place ABSTRACT_SOURCE=4_cts THREADS=4`` on a shared
machine. The bank's build, copied from that of run r11b, carried stamps of an
older bank flow (its setup and clock tree scripts differ from this branch's),
so make rebuilt the bank from synthesis to its clock-tree views before run
r12. The slice's figures below use those views. Timed with
the views of run r11b instead, the placed database of run r12 gives the same
worst slack and the same failing endpoint.

Cause
-----

The failing groups of run r11b had three causes.

The issue decision started late and ended far away. Its paths began at the
miss-status entries' requester counts, fill beats and fields, whose merge
flag settled about 170 ps after the clock and then crossed some 75 ps of
wire to the queue. Stage, hold and credit registers reached the same ready
bits through a bank decode. After the oldest-ready pick, the decision's
fields were ORed and decoded again for the credit and return counts of the
crossbar, for the spine register's way mask (``masks[issue_part]``), and for
the queue's reservation, which waited on the OR of the merge and
configuration bits. From ``u_mshr.g_entry[4].requester_count[0]`` to
``u_xbar.spine_mask[1]`` the path crossed 40 cells, 24 of them logic, and
read -87.8 ps. Registers of seventeen kinds, the requester counts and
``stage_bank`` first, started paths to it within 20 ps of the worst.

The queue's wait flags took the retire of the miss-status table in the same
cycle. A line-write retire follows the command pick, so the path ran from
``u_xbar.return_used`` through the command eligibility, the arbiter, the
retire and the OR of the eight entries (at 872 ps), then crossed 190 ps of
wire to ``u_req_queue.mshr_wait`` (-59.7 ps).

``scan_out[13]`` was timed in the ``func`` mode against the mesh clock, with
the 370 ps tester budget of the functional port set. From ``u_bank3`` in the
north row its chain end crosses the slice to the south edge, about 560 ps of
repeaters after the bank pin at 203.6 ps (-55.0 ps). In the ``scan_shift``
mode the same path has the 3.33 ns budget of the scan clock. The test
controller reads ``scan_out`` only while it shifts, and nothing captures the
port against the mesh clock.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``896780c``
     - Each miss-status entry's merge flag is a register loaded from the
       entry's next state.
   * - ``4fae4ee``
     - Credits and return slots are counted as a lookup leaves the spine
       register. Each bank's ready flags take the lookup held there off the
       counts, so no count waits on the decision. The staged command and the
       spine lookup are one-hot registers, and the way mask is read in the
       spine stage.
   * - ``6f5b018``
     - The decision gives the queue the picked slot's lookup and leave bits.
       The retire's release of a waiting request is registered with the
       retire, and the wait flag drops a register later.
   * - ``cf622ea``
     - The ``func`` mode has no setup check on ``scan_out``. The hold check
       stays.
   * - ``0a50104``
     - The lookup's bank reaches the crossbar one-hot, ORed from the slots'
       own banks under the pick. The spine's read register goes.
   * - ``9a0c8f0``
     - The free-entry flags are counted with and without a retire at a line
       write, which selects.

None of these changes the cycle behaviour. Each new register is asserted in
simulation against the value it replaces: the merge flag against the entry's
state (``merge_open_match``), the counts against a copy kept at the decision
(``credits_match``, ``slots_match``), the staged bits against the command
stage (``staged_match``), and the wait flags against a copy released in the
retire's own cycle (``wait_flags_match``). The free flags keep their
assertion against the live entries. The way mask can be read a cycle late
because a mask is written only in the configuration's data state, which holds
the issue from the grant to the completion.

The bench does not compile assertions, so the twelve runs were also built
with Verilator's ``--assert`` and passed on ``cf622ea`` and ``9a0c8f0``.
Each of the five new assertions was seen to fail on a copy of the RTL with
its register broken (the merge flag without the beat term, the credit flag
without the spine lookup, the staged bits held at zero, the wait flag without
the registered release, the empty flag without the spine read)::

   %Error: llc_mshr.sv:654: Assertion failed in llc_slice_tb.dut.u_mshr.g_entry[0].merge_open_match: entry 0 merge flag differs from its state
   %Error: llc_xbar.sv:177: Assertion failed in llc_slice_tb.dut.u_xbar.unnamedblk6.credits_match: bank 0 credits differ from those counted at the issue decision
   %Error: llc_xbar.sv:171: Assertion failed in llc_slice_tb.dut.u_xbar.staged_match: staged bank bits differ from the command stage
   %Error: llc_req_queue.sv:432: Assertion failed in llc_slice_tb.dut.u_req_queue.wait_flags_match: wait flags differ from those released in the retire's cycle
   %Error: llc_xbar.sv:181: Assertion failed in llc_slice_tb.dut.u_xbar.unnamedblk6.slots_match: bank 0 return slots differ from those counted at the issue decision

Placement
---------

Run r12 placed ``cf622ea`` in 2,408 s at a peak of 5.5 GB. Setup repair
started from -154.0 ps on 335 endpoints, against -227.5 ps on 264 in r11b,
and took 387 s::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -153.967 |    -5948.4 |   -16025.6 |    335 | u_xbar.bank_lookup\[7\]$_SDFF_PP0_/D
    final |      34 |     224 |       97 |      1 |   113 |    +0.0% |    1.103 |        0.0 |        0.0 |      0 | u_xbar.spine_bank_read\[6\]$_SDFF_PP0_/D
   worst slack max -0.5
   tns max -0.5
   worst slack min 33.5

One endpoint failed after legalization, ``u_mshr.free_three`` from
``u_xbar.command_count[9]``, through the command pick, the line-write retire
and the free count::

     63.8 v u_xbar.command_count[9]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    603.4 v _094124_/Y (NAND3x2_ASAP7_75t_L)
    991.5 ^ _109220_/Y (XOR2x2_ASAP7_75t_L)
   1046.3 ^ _109261_/Y (NAND2x1_ASAP7_75t_L)
           -0.5   slack (VIOLATED)

Repair left the other groups of r11b at its margin. The spine's lookup bits
were the last path of the decision (``u_xbar.bank_lookup`` to
``spine_bank_read``, +2.6 ps): the picked slot's bank was ORed from the
fields and then decoded, 340 ps from the pick to the register. Commits ``0a50104``
and ``9a0c8f0`` took that decode and the free count's retire off their paths.

Run r12b placed ``9a0c8f0`` in 2,536 s at a peak of 5.5 GB. Setup repair
started from -81.2 ps on 113 endpoints and took 61 s. No endpoint fails::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -81.220 |     -565.8 |    -2409.5 |    113 | u_xbar.spine_tag\[12\]$_DFF_P_/D
    final |       7 |      31 |       12 |      0 |    19 |    +0.0% |    0.751 |        0.0 |        0.0 |      0 | u_mshr.held_status\[35\]$_DFFE_PP_/D
   worst slack max 4.7
   tns max 0.0
   worst slack min 16.2

The worst path now runs from ``queue_issued[10]`` through the ready bits, the
pick and the merge of the picked read into ``u_mshr.g_entry[0].open_to_merge``
(+4.7 ps). The next are the allocation from the status register into
``u_mshr.held_status`` and the spine register's tag.

.. list-table:: Slice after placement at SS, bank views from its clock-tree database
   :header-rows: 1

   * - Figure
     - r11b (``5111f8e``)
     - r12 (``cf622ea``)
     - r12b (``9a0c8f0``)
   * - setup WNS before repair (ps), endpoints
     - -227.5, 264
     - -154.0, 335
     - -81.2, 113
   * - setup WNS (ps)
     - -87.8
     - -0.5
     - +4.7
   * - setup TNS (ps)
     - -4,167
     - -0.5
     - 0
   * - failing endpoints
     - 109
     - 1
     - 0
   * - issue decision and its registers (``spine_*``, ``command_count``, ``return_used``, ``reserve``, ``requester_count``, ``open_to_merge``), worst (ps)
     - -87.8
     - +2.6
     - +4.7
   * - wait flags (ps)
     - -59.7
     - +62.7
     - +72.3
   * - free-entry flags (ps)
     - -9.1
     - -0.5
     - +18.0
   * - txdat port registers (ps)
     - -18.8, from ``fail_request``
     - +9.4, from ``u_bank3/sts_id``
     - +60.4, from ``u_bank7/sts_id``
   * - ``scan_out[13]`` (ps)
     - -55.0 setup
     - no setup check, hold +921.3
     - no setup check, hold +919.8
   * - any path through a bank's ``sts_`` pins (ps)
     - +38.9
     - +5.1
     - +21.6
   * - hold WNS (ps), slew violations
     - +27.5, 443
     - +33.5, 398
     - +16.2, 380
   * - area with macros (um2)
     - 218,502
     - 218,386
     - 218,813
   * - run time, peak memory
     - 3,268 s, 5.5 GB
     - 2,408 s, 5.5 GB
     - 2,536 s, 5.5 GB

Zero-wire figures of the synthesized netlist (OpenSTA, functional
constraints, ideal clocks) were +211.1 ps on ``cf622ea`` and +325.4 ps on
``9a0c8f0``, against +202.2 ps on ``5111f8e``. The mapper changed its
choices across the whole netlist between the last two: 60,935 cells without
buffers and ties against 58,009, with the flip-flops the same. These figures
do not measure the changes.

Function
--------

``make bench`` passed on ``cf622ea``: all 12 runs, 99.8% of lines and 99.6% of
branches, and 29 of 30 mutants (19 of 20 control mutants). The uncontended
hit took 11 cycles, and the workload run measured 96 lookups, 96 txdat beats
and 96 rxdat beats per hundred cycles. The survivors are the writeback
arbiter's priority mask and the kind and sent terms of an entry's data-beat
match, both listed in the README.

On ``9a0c8f0`` the bench passed with the same runs and figures, and 29 of 30
mutants (18 of 20 control mutants). The new survivor 109 inverted
``write_line`` in the cone of entry 6's retire at a line write, so that
victim retires a cycle after its line write is taken. Two cases were added.
``victim_write_credit.case`` sends three victim writes to one bank and then
a read of the third line, with the third victim in each entry from 2 to 7.
It fails when the victim retires as its beats arrive, which is what the
mutant did to the RTL's own branch, but not on the mutant as drawn.
``victim_retire_release.case`` fills every entry, six with held reads, one
with a victim in entry 6 and one with a read, and counts the memory reads in
the cycle in which the victim's retire lets a turned-away read go to memory.
It fails on the RTL with entry 6's retire at a line write removed
(``expected 8 memrd by now, saw 7``). On ``aa994bc`` the bench passed: all
12 runs, 99.8% of lines and 99.6% of branches, 29 of 30 mutants (19 of 20
control mutants, mutant 109 now caught by the cases run, with the RTL of
``9a0c8f0``), the hit in 11
cycles and the workload at 96, 96 and 96 per hundred cycles. The two
survivors are the two above.

``make early-slice`` on the synthesized netlist of ``9a0c8f0`` passed its
``exceptions``, ``constrained`` and ``sdc`` checks with the false path in
place (5 exceptions, 40 excepted endpoints, the ``scan_out`` ports).

Not done or not checked
-----------------------

- No clock tree, routing or hold repair ran on these placements. Hold is at
  SS with ideal clocks.
- The figures rest on the bank's clock-tree views, whose macro timing is the
  SRAMs' typical-only model, so they are estimates.
- ``make model`` was not run, because the cycle behaviour did not change. The
  assertions above check that claim over the bench's twelve runs only.
- The false path on ``scan_out`` rests on the interface: the test controller
  reads ``scan_out`` only during shift. No testbench assertion backs it, since
  the reader is outside the slice.
- The path from ``fail_request`` to ``u_txdat_port.held`` (-18.8 ps in r11b)
  was not changed. It passed in both runs.
- ``victim_retire_release.case`` checks the cycle of a memory read, so a
  change to the release timing or to the bench's crosspoint delays moves it
  even where the order and the data stay right.
- The changes were placed on a bank rebuilt with this branch's flow, so the
  bank-to-top paths of r12 and r12b are not timed against the same views as
  r11b.
