Design review
=============

The architecture was reviewed before design work began, by working concrete
cases through it and recomputing its budgets. Each finding below changed the
architecture as its Fix column states, and the other chapters describe the
design with every fix in place. Case files in ``tests/cases/`` are run by the
testbench's ``+test=cases`` run, and the ``model_*`` cases come from the
counterexamples of the Murphi models. The status column gives the result of the
bench run of commit ``cbb0bc8`` (``make bench``, Verilator, seed 1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A dirty victim write to line X is queued in cycle 1 and issues in cycle
       2, and a read of X queued in cycle 2 is compared with the queue as it
       stood before that issue. The read then waits forever on a freed entry,
       or issues into the set while the victim write is live and returns old
       data.
     - high
     - Enqueue compares against the queue and table as they will be after the
       same cycle's issue and retires.
     - ``tests/cases/dr01_same_cycle_issue.case`` and ``model_enqueue_same_cycle.case``, every pairing of operations
       back to back on one line and on one set
     - passed
   * - DR-2
     - A read merges into a miss entry in the cycle in which the entry sends
       its last beat and retires. The read is never answered, or receives
       another line once the entry is reused.
     - high
     - An entry accepts merges only until its fill arrives. Later reads wait
       for the retire and then hit.
     - ``tests/cases/dr02_merge_retire.case``, ``model_merge_at_fill.case`` and ``+test=merge``, reads of one line in every
       cycle around the fill and the last beat
     - passed
   * - DR-3
     - A miss displaces dirty line Y into a writeback buffer after a read of Y
       was queued. With the buffer match taken at enqueue, the read issues
       after the miss retires and reads Y from memory before the write of Y
       completes.
     - high
     - The three buffer addresses are compared with every queued request in
       every cycle, and the result is not stored.
     - ``tests/cases/dr03_writeback_read.case``, ``model_writeback_read.case`` and ``+test=victims``, with write completions
       delayed by the memory model
     - passed
   * - DR-4
     - A dirty victim write that hits retires at its lookup, and a read of the
       same line then returns the old line while the victim's beats are still
       on their way. Without any retire point the set stays blocked.
     - high
     - A victim write retires when its line write is in the bank's command
       FIFO, or, when it is not allocated, when its data is in a writeback
       buffer.
     - ``tests/cases/dr04_victim_then_read.case`` and ``model_victim_hit_read.case``, with the writer's
       answer to the grant delayed
     - passed
   * - DR-5
     - If every issued request held a miss-status entry, one read hit and one
       victim write every two cycles would need about 10 entries with no miss
       at all, and 8 entries would give about 80% of the required throughput.
       With every entry holding a miss, a hit to an idle bank would wait a
       whole memory latency.
     - high
     - Hits hold no entry. The queue keeps each request until its lookup
       resolves, and a miss or victim write takes an entry at its lookup
       result or is retried.
     - ``+test=workload`` (lookups and data in each direction at least 90% of
       peak, at the chosen ``MSHR_ENTRIES``) and
       ``tests/cases/dr05_full_table_hit.case``, a hit timed with the table
       full of misses
     - passed on ``831732a``: 97% lookups, 97% txdat, 97% rxdat; the hit
       returns while every entry holds a miss
   * - DR-6
     - After power-up the tag macro holds random rows, so about half the ways
       read valid and some dirty, and the first allocations write random lines
       back to random addresses. A four-state simulation shows X on the hit
       signal.
     - critical
     - After every reset each bank writes its 64 tag rows invalid with correct
       parity before it returns its credits. A reset empties the cache.
     - the four-state Icarus reset run, and
       ``tests/cases/dr06_read_after_reset.case``, reads after reset with random
       initial tags
     - case passed; Icarus run passed, no control output unknown after reset
   * - DR-7
     - Entry 5 reads line A from memory and ``rst_n`` then resets the slice.
       After the reset entry 5 serves a miss on line B, and the late fill of A
       is returned to B's requester as B.
     - critical
     - A two-bit reset generation in every slice transaction number, cleared
       while ``por_n`` and ``rst_n`` are low together (power-up) and advanced
       at the end of every reset by either input alone. Transfers of another
       generation are credited and discarded.
     - ``+test=warm_reset`` and ``+test=por_reset`` in mid-traffic, with the
       memory model answering every old request after the reset, and
       ``tests/cases/dr07_stale_replies.case``, ``por_stale_replies.case`` and ``model_stale_fill.case``
     - passed
   * - DR-8
     - The crosspoint leaves reset a cycle before the slice and returns a
       credit that the slice's counter, still in reset, loses. Each reset can
       lose another, until rxrsp has no credit and no writeback buffer frees.
       A reset shorter than the bank reset pipeline lets the top count the
       banks' credits twice.
     - high
     - The slice drives its internal reset out on ``mesh_rst_n`` and stretches
       every reset to the depth of the bank reset pipeline plus one cycle.
     - ``+test=warm_reset`` and ``+test=por_reset``, and
       ``tests/cases/dr08_reset_credits.case``, resets of one and of many
       cycles in mid-traffic followed by a full-rate run at the same
       throughput
     - passed
   * - DR-9
     - The configuration masks are clocked through a gate that only a
       configuration write enables, so a synchronous reset does not reach them
       and the first miss uses an unknown mask and victim way.
     - medium
     - Every clock gate is enabled while reset is asserted.
     - the four-state Icarus reset run, and
       ``tests/cases/dr09_masks_after_reset.case``
     - case passed; Icarus run passed, no control output unknown after reset
   * - DR-10
     - The cut of the spine beside its centre carries about 1,840 long wires,
       more than the 1,786 usable M4 and M6 tracks of a 70 um spine. A bus
       that hops over a bank on M6 (187 um) has about 80 ps of transition,
       above the 75 ps of B0.
     - high
     - A spine of 92 um with banks of 175 x 137 um. Every horizontal bus stays
       in the spine with its repeaters.
     - global-route congestion map and overflow count of the first placed
       slice, recorded in ``runs/``
     - global route of the slice with its clock tree (run r10, route stage):
       no overflow at a layer adjustment of 0.10 (7,628 gcells at 0.25), hot
       spot in the middle 30 um of the spine. With hold repair's 2,418
       buffers (run r14) the same adjustment left 2,443 gcells over, in the
       spine's centre and the middle channel, and the clock nets were
       detoured. Run r17, with 5,298 hold buffers, at an adjustment of 0.0:
       no overflow and clock nets not detoured (bank clock pins spread
       65.9 ps at SS, r14: 111.8 ps), but every horizontal track of the
       spine's centre in use, and the detailed router's first pass left
       167,520 markers, nearly all in the spine's centre. The finding stands:
       the centre needs fewer wires or more room.
   * - DR-11
     - A mesh port net runs about 150 um of M7 over a bank to the spine. With
       the pin load the pin sees about 95 ps, within the 100 ps of A0 and
       20 ps over the 75 ps of B0, on about 700 ports.
     - medium
     - A buffer for each mesh pin, in a strip about 4 um tall along the north
       edge.
     - the slice's sign-off electrical check, and the transition limit in the
       slice's B0 sign-off run
     - not run: no routed slice exists (run r14 stopped after its global
       route)
   * - DR-12
     - At 12 entries the top's storage alone (6,144 line-buffer bits, 1,536
       writeback bits, 600 feedthrough registers with repeaters and the port
       registers) is about 12,000 cells, and the whole top about 25,000,
       against the planned 17,000.
     - medium
     - The first synthesis counts both levels and sets ``MSHR_ENTRIES``
       nearest the planned counts. A level still off them has its planned size
       corrected, with its function unchanged, and the outline is derived
       again.
     - cell counts of the first synthesis, recorded in ``runs/`` and in the
       Floorplan chapter
     - run r01: ``MSHR_ENTRIES`` is 8, the top measured 56,279 logic cells and the specification carries the measured sizes
   * - DR-13
     - Sign-off counts a bank as a block, so its utilization figure reads
       about 71% for the slice and about 5% for the spine, against a target of
       53%.
     - low
     - The 53% is counted flat (standard cells of both levels and the 88
       macros over the slice's core) by the project's floorplan check.
       Sign-off's figures are reported beside it with no limit.
     - the floorplan check in CI
     - runs in CI: 51.1% flat on the slice's floorplan database
   * - DR-14
     - With the macro clocks 80 ps ahead of the flip-flops, hold at the macro
       inputs passes at FF with the 10 ps uncertainty of B0 by only 4 to 9 ps
       (an estimate on the SRAMs' typical view).
     - low
     - Macro clocks about 100 ps ahead of the flip-flops.
     - the bank's hold slack at FF in the A0 and B0 sign-off runs
     - run r15: worst hold at the 1,527 macro inputs at FF +20.6 ps with
       sign-off's database and parasitics (``make macro-hold``), an estimate
       on the macros' typical-only views (r09b: +20.2 ps); the macros lead
       the flip-flops' mean by 61.9 ps at FF. The bank's own worst hold at FF
       is -0.9 ps on one write-buffer path (r09b: -54.8 ps). Run r18 reads
       +44.8 ps at the macro inputs, with the macros 80.6 ps ahead at FF, but
       its two branch nets of the macro tree were read without their wires'
       parasitics, so the figure is not relied on. Run r19 (whole sign-off
       run, both branch nets extracted): +30.2 ps at the 1,527 macro inputs
       at FF, an estimate, with the macros 62.5 ps ahead of the flip-flops'
       mean; the bank's own worst hold at FF is -1.7 ps on one scan shift
       path between syndrome registers. The B0 run has not been made.

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each was turned into a test or model run and run on the design as it stood
(commit ``5d048ac``) before any change. The status column gives the result of
the bench on commit ``831732a`` and later (``signoff run --only
lock,design,bench``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - A line write of X enters the bank's command FIFO, its miss-status entry
       retires, and a waiting read of X queues right behind it. If the read's
       tag access fell in the cycle in which the line write merges the row, it
       would see the old row, miss and install a second copy.
     - high
     - None needed. The line write reads its row in its issue cycle and writes
       it in the next, and the bank issues no command in that cycle, so the
       next command reads the new row.
     - bank assertions ``tag_port_single`` and ``written_field_seen`` in every
       bench run, and ``back_to_back_case`` in ``+test=victims`` (16 reads
       issued straight behind their victim's line write)
     - passed before and after
   * - R2-2
     - Memory has one free write buffer and grants it to another writer. The
       slice's unsolicited writeback beats then block the data channel ahead
       of the other writer's beats, and both hang.
     - high
     - Memory grants each write on rxrsp (``grant`` bit) once it has reserved
       a buffer, and the slice sends the beats only after the grant. Memory
       drops a write cut by a reset of either input alone on a newer
       generation or after a time-out.
     - the bench's memory agent (two buffers, grants in random order) and its
       assertion on any beat before its grant, the grant and stale-reply cases,
       the message model with ``WRITE_GRANT`` set false (deadlock)
     - failed before (no grant bit), passed after
   * - R2-3
     - With every miss-status entry busy, an entry that frees is taken by a
       younger lookup already in flight, and the oldest miss that was turned
       away can lose every freed entry in turn.
     - medium
     - The last free entry is kept for the oldest request turned away, and
       other lookups take an entry only while two are free.
     - the pipeline model with ``MISS_RESERVATION`` set false (a younger read
       takes the entry first), ``starvation_case``, ``reservation_case`` and
       ``reservation_wait_case`` in ``+test=latency``, and
       ``model_miss_reservation.case``. ``reservation_wait_case`` checks the
       bound on the holder's wait that the Interface chapter gives (Wait for a
       miss-status entry): its memory read at most 6 cycles after beat 1 of
       the answer that frees the entry, with younger lookups in flight at
       every free
     - fixed on the model's counterexample; ``starvation_case`` and the case
       file pass without the fix. On the RTL of ``5c65642``
       ``reservation_wait_case`` measures 6 cycles and passes (``make bench``
       on ``dd58bc4``). On a copy of that RTL with the turn-away removed it
       measures 67 cycles and fails, and ``reservation_case``, in which a
       younger read reaches its bank as the kept entry frees, fails in rounds
       8 to 14 of 21 (Verilator, ``+test=latency``, seed 1)
   * - R2-4
     - The chip selects the slice by ``la[5:0]``, which are then constant in
       one slice, and a set index of ``la[8:3]`` reaches only 8 of each bank's
       64 sets.
     - high
     - The set is ``la[8:3]`` XOR a six-bit fold of the tag, independent of
       the bank's fold.
     - ``capacity_case`` in ``+test=basic``: 4,096 lines with one ``la[5:0]``,
       all read back as hits
     - failed before, passed after
   * - R2-5
     - A flipped bit in the tag of dirty line X makes its way read as invalid.
       A read of X misses and returns memory's stale copy as good, and a
       double-bit data error reaches a core or memory unmarked.
     - high
     - The bank reports a failing tag field with ``sts_err`` and scrubs the
       row. A read that misses with it fails (two ``err`` beats, no memory
       read), and a poisoned writeback carries ``err`` on its beats.
     - ``+test=ecc`` (tag fault outcome, poisoned writebacks, single and double
       errors in every bank)
     - failed before, passed after

Cases after the RTL freeze
--------------------------

The case below was raised against the specification after the RTL freeze at
``5c65642``. It was run on the frozen RTL, which was not changed for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F-1
     - A read hits in one way of a tag row while the field of a dirty line in
       another way of the row fails its parity check. The read is served, the
       bank's scrub drops the dirty line without a memory write, and no port
       reports the error, so a later read of the line returns memory's older
       copy as good data. The specification gave an outcome at the ports only
       for a read that misses in such a row, and the Integration chapter said
       that the read that finds the error fails.
     - high
     - None in the RTL. The Interface chapter states the outcome: the read,
       or a victim write in such a row, is served with ``err`` 0, the failing
       way's line is dropped without a memory write, and a later read of it
       returns memory's older copy with ``err`` 0. The slice has no port on
       which to report the error.
     - ``tests/cases/tag_scrub_on_hit.case``, a read hit and a dirty victim
       write hit beside a failing dirty field, and ``tag_error_case`` in
       ``+test=ecc``
     - outcome specified, case passed (``make bench`` on ``dd58bc4``); the
       loss of the dirty line stays open

Review of the floorplan and power change
----------------------------------------

The floorplan, power and size parts of the plan were changed after the first
full pass of the slice (the top's logic placed along the spine, the static
drop shared as 0.7% in the bank and 2.3% at the slice, the top's planned size
corrected). The change was read again against the requirements and the
measured figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - FR-1
     - The plan places the top's logic from the spine's routing budget. A
       register added on the column return to ease its wire, between the
       column merge and the txdat register, would bring the first beat of an
       uncontended hit to cycle 12, against the limit of 11.
     - high
     - None needed in the RTL. The placement adds no register: the column
       merge stays a multiplexer in front of the banks' return pins, seeded
       between each column's two return pins, with repeaters on its way to the
       txdat register (Floorplan and power, Placement of the top). Every
       placement-driven change since is made in the flow's placement scripts,
       and the RTL stays at the freeze.
     - ``+test=latency`` in ``make bench``, run after any placement-driven
       change to the RTL
     - 11 cycles (``make bench`` on ``dd58bc4``); the RTL has not changed
       since the freeze at ``5c65642``, so no rerun was due
   * - FR-2
     - At 2.3% each rail of the slice may lose 16.1 mV at sign-off's 0.7 V
       (14.5 mV at 0.63 V), against 51.4 mV measured on VDD and 217 mV in one
       VSS row in run r20. At 0.92 A a rail from about 120 bumps, an evenly
       connected grid loses about 1% in M9 and M8, so the figures point to
       missing connections.
     - high
     - The spine's outer VSS rails, which had no via to M5 over 183.6 um
       between channels, reach the core's M5 straps. The top's M6 contacts
       every bank's 33 M5 straps on both rails in both rows (checked on r20's
       floorplan and on the rebuilt grid). A drop budget by layer adds up to
       2.1%, and the grid is strengthened where the measured drop exceeded it:
       a 0.544 um M6 pair on each bank's centre line, M7 doubled over the
       banks, M8 and M9 at 5.4 um. The bump points cover the pads and include
       the VDD row that r20's taller outline added.
     - the slice's sign-off ``ir`` group, and the budget by layer in the
       Floorplan chapter
     - run r27, own analysis on r20's final database with the grid rebuilt:
       VDD 1.86% (13.0 mV, at a bank's pins), VSS 1.64% (11.4 mV), the top's
       cells at most 5.4 and 7.0 mV; sign-off's ``ir`` group not yet run on
       the new grid
   * - FR-3
     - The corrected planned size of 61,000 cells for the top holds only at
       8 miss-status entries, whose line buffers and their read multiplexers
       make up most of it. A specification that left the entry count open in
       its range of 8 to 16 would let the size limit pass at a count that the
       outline was not derived for.
     - medium
     - The Floorplan chapter states the count: ``MSHR_ENTRIES`` is 8, so that
       8 misses can be outstanding, and the planned size of 61,000 cells is
       the measured one at that count (run r20).
     - sign-off's ``size`` check
     - 66,275 cells against 122,000, passed (``signoff run --only size`` on
       the netlist of run r20, ``5c65642``)

Line buffer pool
----------------

After six placements of the slice overflowed the global route at the spine's
centre, a storage change was tried: the miss-status table's eight entries
share a pool of four line buffers, an entry takes one before its memory read
or victim grant, and a retiring entry hands its buffer to the oldest waiting
entry. The changed plan was read once against the requirements by working
cases through it. The change was not adopted (run r39: the overflow stayed at
the feedthrough column, placed setup fell by 140 ps, and PR-1 conflicts with
the requirements), so every row below is closed by keeping one line buffer
per entry, and the RTL stays at the freeze of ``5c65642``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - PR-1
     - Eight read misses to eight sets on an idle slice take entries 0 to 7,
       but only four memory reads leave; reads 5 to 8 wait until the first
       fills retire, so the last fill lands near twice the memory latency.
       The requirements let as many misses be outstanding as there are
       entries.
     - high
     - Keep one line buffer per entry (at least 8).
     - run r39's record
     - not adopted
   * - PR-2
     - In the workload, 9 of every 20 requests are dirty victims that hit and
       hold a line buffer for 5 + D cycles (D, the core's answer to a grant),
       and a read miss holds one for 6 + M (M, the memory round trip). Four
       buffers carry 90 per hundred cycles only while 9D + M is at most 38
       cycles; eight allowed about 118.
     - high
     - Keep one line buffer per entry; a pool would have to be sized from
       stated D and M.
     - ``+test=workload`` (90 with the pool, 96 without)
     - not adopted
   * - PR-3
     - Four cores each send their victim's beats only after their own read's
       fill. The four victims hold all four buffers, the four reads wait for
       a buffer, and no fill comes.
     - medium
     - Keep one buffer per entry, with which this needs eight such pairs and
       eight entries.
     - run r39's record
     - not adopted
   * - PR-4
     - Entries 0 to 3 hold the buffers and wait for writeback buffers, which
       newer entries without a line buffer hold and cannot fill, since the
       plan let them defer their evict read.
     - medium
     - Keep one buffer per entry; a pool would need the evict read sent as
       soon as the writeback buffer is held.
     - run r39's record
     - not adopted
   * - PR-5
     - A buffer frees in the cycle in which read H takes entry 4. The pool
       does not yet see H waiting, gives the buffer ahead to entry 5, and a
       younger read's memory read leaves first.
     - medium
     - Keep one buffer per entry.
     - run r39's record
     - not adopted
   * - PR-6
     - Grants to zero-mask dirty victims use a writeback buffer, so up to
       seven grants and reads are outstanding against the stated four, and a
       new read reaches the port before the old holder's last beat.
     - medium
     - Keep one buffer per entry.
     - run r39's record
     - not adopted
   * - PR-7
     - The reservation holder's wait was bounded by the answer that frees a
       buffer, but a holder that has answered may still wait for a writeback
       buffer, and a victim's buffer frees with no answer at all.
     - medium
     - Keep one buffer per entry; the stated bound of 6 cycles after the
       answer that frees the entry stands.
     - ``+test=latency`` (``reservation_wait_case``)
     - not adopted
   * - PR-8
     - The pool's rules were not model-checked before its RTL, and the
       pipeline model ran past its five minutes.
     - medium
     - The pipeline model was cut to 143 s and both new rules were seen to
       fail in fault runs; with the pool not adopted the models stay as they
       were.
     - ``make model``
     - not adopted
   * - PR-9
     - "A victim write with a zero mask" gives back its buffer at load even
       when it hits, which would leave stale dirty data in the cache.
     - low
     - Keep one buffer per entry.
     - run r39's record
     - not adopted
   * - PR-10
     - The retire cycle was defined one cycle apart in two chapters.
     - low
     - Keep one buffer per entry.
     - run r39's record
     - not adopted
   * - PR-11
     - The size figures of the per-entry design were given twice, as about
       61,000 and as 66,283 cells, with no run named.
     - low
     - Keep one buffer per entry; run r39's record names both runs.
     - run r39's record
     - not adopted

Feedthrough in the middle channels
----------------------------------

After the placements of runs r20 to r45 had overflowed the global route at the
column of feedthrough registers in the spine's middle, the registers were
moved into the middle channels of the bank rows, and the links cross the inner
banks on M6 (Floorplan and power, Feedthrough links). The changed plan was
read against the requirements by working cases through it, with only the
requirements, the plan and the flow scripts at hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - FT-1
     - A crossing of an inner bank is 182 to 190 um of M6 with no site for a
       repeater. At 186 um the wire is 2.21 kohm and 32.8 fF, and the far end
       reads 85 to 92 ps of transition at SS from a BUFx12f, against the
       75 ps of B0; no driver size brings it under 75 ps, and the B0 ECO has
       no site over the bank either.
     - high
     - The crossing starts and ends at the channel edges that face the bank
       (about 178 um), and the detailed router gives the crossings twice the
       M6 spacing. The transition must be read on the extracted slice.
     - the slice's electrical check in its A0 and B0 sign-off
     - open: no routed slice
   * - FT-2
     - The placement stage runs repair right after the level's own steps, on
       the platform's wire estimate (32.3 ohm/um), at which a crossing reads
       about 226 ps. Repair then puts its repeaters on the straight line over
       the bank, and the legalizer has to carry each one up to 87 um to a
       site.
     - high
     - The 1,200 crossing nets are held from repair (do not touch), so each
       keeps its two cells.
     - the placement log of run r48 (1,200 crossings, no repeater over a
       bank after legalization)
     - fixed in the flow
   * - FT-3
     - The port budget table still gave the feedthrough path as about 370 um
       of spine, and the Grid section still said that only the mesh nets
       cross the banks. Worked on the new route, an output path reads about
       480 ps of 556 ps at SS, which leaves about 43 ps for clock skew.
     - low
     - Both texts were corrected. The output budget is judged by the slice's
       setup check at its ports.
     - the slice's timing in sign-off
     - documents fixed; timing open
