Pipeline and timing budgets
===========================

Read hit
--------

A read that hits in an idle slice takes the path below. Cycle 0 is the cycle in
which the request is valid at the mesh port, and each row names the work done
before the register at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
   * - 0
     - top
     - pin, strip buffer and net over the north row to the rxreq input register
   * - 1
     - top
     - address hash, enqueue compares, queue write
   * - 2
     - top
     - issue decision, spine command register
   * - 3
     - top
     - spine wire to the command register of the bank
   * - 4
     - spine
     - wire to the bank's own command register
   * - 5
     - bank
     - tag macro access, with the set taken from the command register
   * - 6
     - bank
     - tag row out of the macro, parity and way compare, hit way, victim
       choice, address of the data and check-bit macros, status register
   * - 7
     - bank
     - line and check bits out of the macros, into a register
   * - 8
     - bank
     - check-bit syndrome
   * - 9
     - bank
     - correction, beat select, bank output register
   * - 10
     - spine
     - column merge and return crossbar to the txdat output register
   * - 11
     - top
     - first beat at the port, through the buffer in the north strip

The second beat follows in cycle 12. The hit is found in cycle 6 and reported
on the status port in cycle 7. The txdat arbiter schedules the return from that
status and pops the bank's return FIFO in cycle 8, which places beat 0 on the
bank's ``rd_`` port in cycle 10. Because the return is known three cycles ahead,
the column-merge and crossbar selects come from registers, and cycle 10 holds
only wires and multiplexers. Each bank's select has its own register for every
32-bit group of the beat, placed by that group's gates. Each column's sum is
a net of its own, which runs straight to the txdat output register in the
middle of the spine.

The miss-status table and the request queue read the status from a register
of their own at the top, because the spine wire from an outer bank and the
resolve logic do not fit in one cycle. A lookup therefore resolves in the cycle
after its status reaches the top (cycle 8 for the read above), and a miss sends
its memory read one cycle later than the bank status alone would allow. A
request that takes a miss-status entry keeps its queue slot, still issued, for
one further cycle while the entry loads its fields. In that cycle the slot holds
its set against the issue decision, and the queue copies the slot's same-set and
same-line bits into the entry's column, so the allocation does not reach the
queue's per-row bits in the cycle of the status.

The txdat arbiter takes the status straight from the spine, which keeps the hit
at 11 cycles. A line whose status arrives while a line buffer, a writeback
buffer or a configuration read wants the txdat slot is counted and competes
from the next cycle, so the acknowledge of those sources does not depend on
the status pins.

The spine command register holds one lookup, with a bit for each bank, and one
miss-status command with its bank number. The command register of each bank
selects between the two. Line-write data passes a spine register of its own
in the same cycle, so the write beats keep their cycles relative to the
line-write command.
Command credits and return slots are counted as a lookup leaves the spine
register, so no count waits on the issue decision. Each bank's ready flags
take the lookup held in the spine register off its counts, and the issue
decision therefore sees the same credits and slots as if the lookup had been
counted in its own cycle. The partition's way mask is read in the spine stage.
A mask is written only while the configuration request holds the issue, so a
lookup in the spine register meets the mask of its issue cycle.

The issue decision takes its inputs from registers, with few gates between.
Each miss-status entry's merge flag is a register loaded from the entry's next
state. A retire in the miss-status table settles late in its cycle, so the
request that it releases from waiting and the retire itself are registered,
and the wait flag drops one register later. The flag reads the same in every
cycle as if the retire had cleared it in its own cycle. The queue marks an
issued lookup and frees a merge or a configuration request from the picked
slot's own bits. The crossbar receives the lookup's bank as the OR of the
slots' own banks under the pick.

.. list-table:: Hit latency
   :header-rows: 1

   * - Item
     - Cycles
     - ns
   * - required, request at the port to first beat at the port
     - 11
     - 12.22
   * - pipeline above
     - 11
     - 12.22
   * - spare
     - 0
     - 0

The Interface chapter (Latency) says when a hit is uncontended and meets the
limit. The pipeline uses every cycle of the limit, so no further register
fits on the hit path.

Evict beats from the banks pass one more register before they load the
writeback buffers. The fill is one cycle later, which only delays the buffer's
own memory write.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - A0
     - B0
   * - setup corner
     - SS, 0.63 V, 100 C, 5% OCV
     - same
   * - hold corners
     - SS and FF (0.77 V, 0 C)
     - same
   * - setup uncertainty
     - 33 ps
     - 33 ps
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - signal transition
     - 100 ps
     - 75 ps
   * - clock transition
     - 75 ps
     - 75 ps
   * - SLVT cells of each level
     - at most 28%
     - at most 28%

LVT cells are not limited. The port budgets of the slice are given in the
Integration chapter.

Bank edge
---------

Every bank input is captured and every bank output launched by a register at
the bank edge. The bank keeps about 30% of the period on its side of each edge
register, and the top gets the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Path
     - Bank's share
     - Top's share
   * - top register to bank input register (``cmd_``, ``wr_``, ``rd_pop``)
     - 333 ps, pin to register, setup included
     - 745 ps, clock to pin
   * - bank output register to top register (``sts_``, ``rd_``, credits)
     - 333 ps, clock to pin
     - 745 ps, pin to register, setup included

The top's share is 1111 - 333 - 33 = 745 ps, the 33 ps being the setup
uncertainty. In the bank's own constraints each bank port has an input or
output delay of 1111 - 333 = 778 ps outside it. The top's share must hold the
launching register's clock-to-output, the spine wire, and the command crossbar
or the column merge and return crossbar, together with the OCV of the clock
paths that the two registers do not share. The clock tree balances the two
registers (see the Clocks chapter), so no skew is budgeted beyond that.

A bank's status meets two kinds of register at the top: the status register in
front of the miss-status table, with only wire and repeaters before it, and the
txdat arbiter's pick of the next return (``rd_pop`` and the slot registers),
which must stay in the status cycle.

With each bank's pins at the middle of its spine edge, the spine wire from the
centre of the slice is about 280 um long to an outer column and about 95 um to
an inner one, plus up to 46 um across the spine.

SRAM timing
-----------

The macros have a timing view at the typical corner only (0.7 V, 25 C), and
sign-off derates it by 10%. Every figure in this section rests on that view and
is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical view
     - With 10% derate
   * - clock to output
     - 218 ps
     - 240 ps
   * - setup of inputs
     - 50 ps
     - 55 ps
   * - hold of inputs
     - 50 ps
     - 55 ps

Inside the bank the macro clock pins are fed about 100 ps ahead of the
flip-flops. Read data therefore appears about 140 ps after the flip-flops'
clock edge, and a path from a macro to a register has about
1111 - 140 - 33 = 938 ps before the register's setup. A path from a register
into a macro loses the same 100 ps and has about 1111 - 100 - 55 - 33 = 923 ps
after the register's clock-to-output. The path from the tag macro to the data
macros in cycle 5, through the parity check, the way compare and the hit-way
select, pays both and has about 923 - 140 = 783 ps. Finding DR-14 put the hold slack at the macro inputs at FF,
with the 10 ps hold uncertainty of B0 and the macro clocks 80 ps ahead, at 4 to
9 ps. The further 20 ps raises it to about 24 to 29 ps without hold buffers.

Throughput
----------

The slice takes one lookup a cycle and moves one 32-byte beat a cycle in each
direction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Per cycle
     - At 900 MHz
   * - lookups
     - 1
     - 900 million a second
   * - data out (txdat)
     - 32 bytes
     - 28.8 GB/s
   * - data in (rxdat)
     - 32 bytes
     - 28.8 GB/s

A line is two beats, so read data alone fills txdat at one read every two
cycles. A stream of one read hit and one dirty victim write every two cycles
uses all three figures at once. The workload run of the testbench measures
each of the three as a share of its peak, and each share must be at least 90%.
The workload run (``+test=workload`` of ``make bench``) mixes, in every 20
requests, 9 read hits, 9 dirty victim writes that hit, one clean victim hit and
one read miss that displaces only clean lines, so that lookups, txdat beats and
rxdat beats are one to one. Over its steady window it measured 97% lookups, 97%
txdat and 97% rxdat of their peaks (``make bench`` on commit ``827620b``).
