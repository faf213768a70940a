Interface
=========

This chapter defines what is seen at the ports of ``llc_slice`` and ``llc_bank``
and in the architectural registers of the slice. A testbench can be written from
it alone. Field layouts are those of the package ``llc_pkg`` (first field is the
most significant).

Slice ports
-----------

All ports are synchronous to ``clk`` except ``por_n`` and ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - mesh clock (``mesh_clk``, 1.111 ns) or scan clock (``scan_clk``, 10 ns)
   * - ``por_n``
     - in
     - 1
     - south
     - power-on reset, active low, asynchronous
   * - ``rst_n``
     - in
     - 1
     - south
     - warm reset, active low, asynchronous
   * - ``scan_enable``
     - in
     - 1
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 40
     - south
     - scan chain inputs, four per bank (bank ``k`` owns bits ``4k+3:4k``) and eight for the top (bits 39:32)
   * - ``scan_out``
     - out
     - 40
     - south
     - scan chain outputs, numbered as ``scan_in``
   * - ``mesh_rst_n``
     - out
     - 1
     - north
     - the slice's internal reset, to the crosspoint port that faces the slice
   * - ``mesh_rxreq_valid``, ``mesh_rxreq_flit``, ``mesh_rxreq_credit``
     - in, in, out
     - 1, 59, 1
     - north
     - requests from cores and configuration agents
   * - ``mesh_rxdat_valid``, ``mesh_rxdat_flit``, ``mesh_rxdat_credit``
     - in, in, out
     - 1, 265, 1
     - north
     - data beats into the slice: fills, victim data, configuration data
   * - ``mesh_rxrsp_valid``, ``mesh_rxrsp_flit``, ``mesh_rxrsp_credit``
     - in, in, out
     - 1, 9, 1
     - north
     - memory write grants and completions
   * - ``mesh_txreq_valid``, ``mesh_txreq_flit``, ``mesh_txreq_credit``
     - out, out, in
     - 1, 47, 1
     - north
     - memory reads and memory writes
   * - ``mesh_txdat_valid``, ``mesh_txdat_flit``, ``mesh_txdat_credit``
     - out, out, in
     - 1, 275, 1
     - north
     - data beats out of the slice: read data, configuration read data, writeback data
   * - ``mesh_txrsp_valid``, ``mesh_txrsp_flit``, ``mesh_txrsp_credit``
     - out, out, in
     - 1, 24, 1
     - north
     - data-buffer grants and completions to requesters
   * - ``ft_we_in``, ``ft_ew_out``
     - in, out
     - 300, 300
     - west
     - east-west mesh link, entering eastward and leaving westward
   * - ``ft_ew_in``, ``ft_we_out``
     - in, out
     - 300, 300
     - east
     - east-west mesh link, entering westward and leaving eastward

Credit channels
~~~~~~~~~~~~~~~

A transfer is one cycle with ``valid`` high. The sender may transfer only while
it holds a credit, and spends one per transfer. The receiver pulses ``credit``
for one cycle for each buffer entry that it frees, so a credit pulse is one
credit. There is no other handshake. The slice receives on ``rx`` channels and
sends on ``tx`` channels.

.. list-table:: Credits granted by the slice
   :header-rows: 1

   * - Channel
     - Credits
     - Freed when
   * - rxreq
     - 16
     - the request's lookup resolves (one cycle later for a request that takes a miss-status entry), it merges, or it completes without a lookup; a request that the slice answers from the queue (a completion without data, or the error beats of a failed read) frees its entry when the answer is sent
   * - rxdat
     - 4
     - the beat is written into its buffer, and its credit is owed from the cycle after the transfer
   * - rxrsp
     - 4
     - the grant or completion is consumed, and its credit is owed from the cycle after the transfer

The slice accepts an rxdat or rxrsp transfer in every cycle, so these two
channels never stall in the slice. On each of them the slice pulses one owed
credit a cycle, the reset's full count first, so a transfer's pulse comes two
cycles after the transfer unless earlier credits are still owed. The crosspoint
may grant the slice from 1 to 16 credits on each tx channel; the slice's
counters start at zero after every reset.

Flit layouts
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Flit
     - Fields, most significant first
   * - rxreq (59)
     - ``op[1:0]``, ``part[3:0]``, ``src[6:0]``, ``txn[7:0]``, ``la[37:0]``
   * - rxdat (265)
     - ``stxn[7:0]``, ``beat``, ``data[255:0]``
   * - rxrsp (9)
     - ``grant``, ``stxn[7:0]``
   * - txreq (47)
     - ``write``, ``stxn[7:0]``, ``la[37:0]``
   * - txdat (275)
     - ``to_mem``, ``id[14:0]``, ``beat``, ``last``, ``err``, ``data[255:0]``
   * - txrsp (24)
     - ``comp``, ``src[6:0]``, ``txn[7:0]``, ``stxn[7:0]``

``la`` is the line address, bits 43:6 of the 44-bit physical address. A
requester is identified by ``{src, txn}`` (the requester identifier, 15 bits);
the slice returns it unchanged in every response to that request and never
compares it, so one may be reused once the last response to its request has
arrived (for a victim write that is granted a line buffer, the grant). A txrsp
completion carries ``stxn`` 0. Beat 0 of a
line holds bytes 0 to 31 (``data[7:0]`` is byte 0) and beat 1 bytes 32 to 63.

.. list-table:: Request opcodes
   :header-rows: 1

   * - ``op``
     - Name
     - Meaning
   * - 0
     - READ
     - read a line; the response is two txdat beats
   * - 1
     - WRITE_DIRTY
     - a dirty victim from the requester's cache, written with two data beats after a grant
   * - 2
     - WRITE_CLEAN
     - a clean victim; the slice asks for its data only when it will allocate it
   * - 3
     - reserved
     - must not be sent

A slice transaction number ``stxn`` is ``{gen[1:0], kind[1:0], index[3:0]}``.
``gen`` is the reset generation. Its kinds are:

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Use
     - ``index``
   * - 0
     - memory read, and the fill beats that answer it
     - miss-status entry
   * - 1
     - memory write, its grant, its data beats and its completion
     - writeback buffer
   * - 2
     - grant of a line buffer to a victim writer, and the victim's beats
     - miss-status entry
   * - 3
     - grant of the configuration register to a configuration writer, and its beat
     - 0

Address map
~~~~~~~~~~~

The chip selects the slice by ``la[5:0]``, so consecutive lines go to
consecutive slices and these six bits are the same for every line that one
slice receives. The slice's hash therefore draws on the other bits as well.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - bank
     - ``la[2:0]`` XOR fold3(``la[37:9]``)
   * - set
     - ``la[8:3]`` XOR fold6(``la[37:9]``)
   * - stored tag
     - ``la[37:9]``

fold3 is the XOR of ``la[11:9]``, ``la[14:12]``, ... ``la[35:33]`` and
``{0, la[37:36]}``. fold6 is the XOR of ``la[14:9]``, ``la[20:15]``,
``la[26:21]``, ``la[32:27]`` and ``{0, la[37:33]}``. Both folds use only tag
bits, so a stored line's address is rebuilt as ``la[8:3]`` = set XOR
fold6(tag) and ``la[2:0]`` = bank XOR fold3(tag). With ``la[5:0]`` fixed,
``la[8:6]`` and the tag still reach all 512 pairs of bank and set, so the lines
of one slice can fill the whole cache.

The configuration window is the highest 4 KB page, ``la[37:6]`` all ones. Its
64 lines all address the one configuration register below. Lines in the window
are never cached and never reach memory.

Transactions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Condition
     - What the slice sends
   * - READ
     - hit
     - txdat beat 0 and beat 1 (``to_mem`` 0, ``id`` the requester, ``last`` on beat 1)
   * - READ
     - miss
     - txreq read (kind 0) to memory; after both fill beats, the two txdat beats; the line is allocated unless the mask is zero
   * - READ
     - miss in a tag row with a parity error
     - two txdat beats with ``err`` 1 and all-zero data, ``last`` on beat 1; no memory read, nothing allocated
   * - WRITE_DIRTY
     - any
     - txrsp grant (``comp`` 0, kind 2); the requester then sends two rxdat beats with that ``stxn``, in either order; the line is written into the cache with its dirty bit set, or, with a zero mask and a miss, written to memory. No completion follows
   * - WRITE_CLEAN
     - hit, or miss with a zero mask
     - txrsp completion (``comp`` 1) at once; no data is taken and nothing changes
   * - WRITE_CLEAN
     - miss, nonzero mask
     - txrsp grant (kind 2); the requester sends two rxdat beats, in either order, which are allocated into the cache clean
   * - READ in the window
     - configuration read, any partition
     - one txdat beat (``beat`` 0, ``last`` 1, ``err`` 0) holding the way masks
   * - WRITE_DIRTY in the window
     - configuration write, any partition
     - txrsp grant (kind 3); the requester sends one rxdat beat (``beat`` 0); the masks are written; then txrsp completion
   * - WRITE_CLEAN in the window
     - any partition
     - txrsp completion at once; nothing changes

A memory write takes four steps, all with the ``stxn`` of its writeback buffer:

1. The slice sends a txreq with ``write`` 1 (kind 1).
2. Memory reserves a write buffer for it and answers with an rxrsp grant
   (``grant`` 1).
3. The slice sends the two txdat beats, beat 0 first, with ``to_mem`` 1,
   ``id`` equal to the zero-extended ``stxn`` and ``last`` on beat 1.
4. Memory answers the beats with an rxrsp completion (``grant`` 0), and the
   writeback buffer is free from then on.

No ``to_mem`` beat is sent before the grant of its write. Memory may grant the
slice's writes in any order, and the beats of different writes may then be
interleaved. A grant for a buffer whose txreq has not been sent, a second
grant, and a completion before the grant are dropped. Memory answers a read
with two rxdat beats, in either order.

A reset of either input alone can cut a memory write short, leaving memory
with a request and none or one of its beats. Memory must drop such a partial
write once it sees a transfer of a newer generation, or once a time-out of its
own choosing expires with no beat of that write, since a slice that leaves reset
may send nothing for a long time and the reserved buffer would otherwise stay
taken. Memory must perform every complete write sent before a reset ahead of
any write of the same line sent after it, because the slice cannot order the
two.

The two beats of a response are sent in order, beat 0 first. Other beats may be
sent between them. A single-bit error in a 64-bit word of the data array is
corrected without any sign at the ports. The ``err`` bit of a txdat beat
reports the uncorrectable errors below.

.. list-table::
   :header-rows: 1

   * - Error
     - Beat with ``err`` 1
   * - two flipped bits in a 64-bit word, read hit
     - the beat to the requester that carries the word
   * - two flipped bits in a 64-bit word of a dirty line that is displaced
     - the ``to_mem`` beat that carries the word (poisoned data)
   * - parity error in a tag row, read that misses
     - both beats to the requester, with all-zero data
   * - parity error in a tag row, read that hits or victim write
     - none

A read that misses in a row with a tag parity error fails, because its line may
have been in the failing way. A read that hits in such a row, and a victim write
in such a row, are served as usual with ``err`` 0, because the line found or
written is in a good way, and no port shows the error. In every case the bank
clears each failing way field of the row without writing its line back, so a
dirty line held in a failing field is lost. Once the row reads clean, a read of
that line misses and returns memory's older copy with ``err`` 0.

Ordering and collisions
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests meet on
     - Outcome
   * - one line
     - Served in the order in which they reached the port. A read after a victim write of the same line returns the victim's data. A later request does not issue until the earlier one's lookup resolves, and a request that follows a miss waits for the miss to retire unless it merges.
   * - one line, read after read miss
     - The later read merges into the miss while the fill has not arrived and the entry has one of its four requester slots free. It is then answered from the fill. Otherwise it waits for the miss to retire and hits. The order of the merged requesters' responses is free.
   * - one set, other lines
     - One lookup or miss at a time per set. They are looked up in arrival order, except that a read that merges into a miss of its line may go ahead of older requests of its set.
   * - one miss-status entry
     - With every entry busy, a request whose lookup needs an entry goes back to waiting and is retried when an entry frees. Hits proceed meanwhile. ``MSHR_ENTRIES`` misses and victim writes may be outstanding. The oldest request so turned away holds a reservation: the next entry that frees is kept for it, and every other lookup that needs an entry while the reservation stands is turned away as if the table were full, unless a further entry is free beside the one kept. When its holder resolves (it allocates, hits, merges or completes otherwise), the reservation passes to the oldest request still waiting for an entry. There is at most one, a request turned away that is older than its holder takes it over, and a reset clears it.
   * - one writeback buffer
     - A request for a line that sits in a writeback buffer waits until memory completes that write, and then reads memory.
   * - the configuration masks
     - A request that reaches the port after the completion of a configuration write uses the new masks. A request that is waiting when the write arrives may use either. A configuration read returns the masks of the last completed write.
   * - a reset
     - Every request accepted before the reset is lost with no response, and every line in the cache is lost, dirty lines included.
   * - a stale reset generation
     - An rxdat or rxrsp transfer (fill beat, grant or completion) whose ``gen`` differs from the current generation is credited and dropped.

Wait for a miss-status entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reservation moves to the oldest request turned away in the cycle after its
turn-away. Only in that cycle can another status take an entry that frees, so
from the second cycle after the turn-away the request is not turned away again
while no older request is. The first entry that frees is kept for it, and it
takes that entry at its retry unless the retry resolves without one (a hit, a
merge or a failed read).

With its bank otherwise idle, no older request ready to issue and a txreq
credit held, the retry issues in the cycle after that entry retires and then
takes the path of a first lookup, so a read's memory read leaves the slice 8
cycles after the retry issues, 9 cycles after the retire. The entry of a read
miss with one requester retires 3 cycles before beat 1 of that requester's
answer is at the port. The memory read of a read that holds the reservation
therefore comes at most 6 cycles after the last beat of the answer that frees
its entry.

Latency
~~~~~~~

A read that hits and meets no contention returns beat 0 on txdat at most 11
cycles after the cycle in which its request is valid at the port. The hit is
uncontended when all of the following hold:

- Its bank has no command waiting. No earlier request to that bank is still
  being served, and no line write or evict read for it is due.
- No older request delays it at the issue decision. The decision issues the
  oldest ready request, one a cycle, so an older request that is ready in the
  second cycle after the hit is valid at the port issues first.
- The slice holds a txdat credit.
- No other data takes the hit's place on the return path. No other beat is sent
  on txdat in the cycle in which beat 0 is due, and no other bank's return FIFO
  is popped for a displaced dirty line in the cycle in which beat 0 would be
  popped.

Work in the other banks delays a hit only through these conditions. The 11
cycles therefore hold while other banks do the line writes of victims and
fills, while clean victims are completed at once, and while up to
``MSHR_ENTRIES`` read misses wait for their fills.

Reset
~~~~~

``por_n`` and ``rst_n`` are synchronized separately; either one resets the whole
slice. From power-up until the fourth rising edge of ``clk`` with ``por_n``
low, ``mesh_rst_n``, the tx valids and the rx credits are undefined, and the
chip must hold the crosspoint port in reset over that time. From then on, the
slice drives ``mesh_rst_n`` low, returns no credit and drives no ``valid`` from
the fourth rising edge of ``clk`` with either input low until a fixed stretch
after both are high again.
``mesh_rst_n`` rises in the same cycle as the slice leaves reset. The slice then
returns its full credit count on each rx channel, one credit a cycle, the first
in the cycle in which ``mesh_rst_n`` rises, and counts
tx credits from zero, so the first transfer in each direction happens in the
first cycle in which the sender holds a credit. Requests accepted before the
eight banks have cleared their tags wait in the request queue. The
feedthrough registers are not reset.

Architectural registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset value
     - Written by
     - Read by
   * - way mask of partition ``p``
     - 8 per partition
     - ``0xFF`` after either reset
     - configuration write, byte ``p`` of data beat 0
     - configuration read, byte ``p``; bytes 16 to 31 read as zero
   * - reset generation
     - 2
     - 0 after ``por_n`` and ``rst_n`` are low together
     - advanced by one at the end of every other reset, by either input
     - ``gen`` of every ``stxn`` sent

A way mask bit ``w`` allows partition ``p`` to allocate into way ``w``.
Lookups compare every way. A zero mask allocates nothing.

Feedthrough
-----------

``ft_we_out`` equals ``ft_we_in`` one cycle earlier, and ``ft_ew_out`` equals
``ft_ew_in`` one cycle earlier, in every cycle and in every reset state.

Bank ports
----------

``llc_bank`` is placed eight times. Every input is captured in a register at the
bank edge and every output is driven from one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronous reset from the top, active low
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``cmd_valid``
     - in
     - 1
     - a command
   * - ``cmd_op``
     - in
     - 2
     - 0 lookup read, 1 lookup victim, 2 evict read, 3 line write
   * - ``cmd_set``, ``cmd_tag``
     - in
     - 6, 29
     - set and tag of the line
   * - ``cmd_mask``
     - in
     - 8
     - ways in which a lookup may choose a victim
   * - ``cmd_way``, ``cmd_dirty``
     - in
     - 3, 1
     - way to read or write, and the dirty bit that a line write stores
   * - ``cmd_id``
     - in
     - 5
     - returned unchanged with the command's status and data
   * - ``cmd_credit``
     - out
     - 1
     - one pulse when a command leaves the command FIFO (4 entries)
   * - ``wr_valid``, ``wr_data``
     - in
     - 1, 256
     - beat 0 of a line write in the cycle of its command, beat 1 in the next
   * - ``wr_credit``
     - out
     - 1
     - one pulse when a line of write data leaves the write FIFO (2 lines)
   * - ``sts_valid``, ``sts_id``
     - out
     - 1, 5
     - status of a lookup or an evict read, in command order
   * - ``sts_hit``, ``sts_way``
     - out
     - 1, 3
     - the line is present, and its way
   * - ``sts_alloc``, ``sts_victim_way``
     - out
     - 1, 3
     - the mask is nonzero, and the way chosen for allocation
   * - ``sts_victim_valid``, ``sts_victim_dirty``, ``sts_victim_tag``
     - out
     - 1, 1, 29
     - state and tag of the line in the chosen way
   * - ``sts_data``
     - out
     - 1
     - a line read follows this status (a lookup read that hits, or an evict read)
   * - ``sts_err``
     - out
     - 1
     - the tag row that the command read has at least one way field whose parity fails
   * - ``rd_pop``
     - in
     - 1
     - take the next beat of the return FIFO (2 lines)
   * - ``rd_valid``, ``rd_id``, ``rd_beat``, ``rd_err``, ``rd_data``
     - out
     - 1, 5, 1, 1, 256
     - a returned beat

The top sends a command only while it holds a command credit, and a line write
only while it also holds a write credit. Both counts start at zero after reset.
After reset the bank writes all 64 tag rows invalid with good parity, one a
cycle, and only then returns its 4 command credits and 2 write credits, one per
cycle. A pulse on ``rd_pop`` in cycle ``t`` puts the next undelivered beat on
``rd_`` in cycle ``t+2``. The top pops a line's two beats only from the cycle
after its ``sts_data`` status, and only within the two lines that the return
FIFO holds, which it counts itself: one slot is reserved with each lookup read
or evict read that it sends, and freed by a status without data or by the pop
of the line's beat 1.

A lookup read or lookup victim compares the tag with all eight ways. With no
hit it picks the allocation way within ``cmd_mask``: the lowest invalid way,
else the pseudo-LRU way among the masked ways. A lookup read that hits makes the
hit way the most recently used. A lookup changes nothing else. An evict read
reads the line in ``cmd_way`` and returns it. A line write stores the line,
``cmd_tag``, valid and ``cmd_dirty`` in ``cmd_way`` and makes it the most
recently used.

A way whose 32-bit tag field fails its parity check reads as invalid, so it
never hits and is never reported as a valid or dirty victim, and an invalid way
is the first choice for allocation. A lookup or evict read whose tag row has
such a field reports ``sts_err`` with its status. The bank then scrubs the row:
it reads the row again and writes it back with every failing field cleared to
zero (invalid, with good parity). No command issues from the cycle after the
failing command's tag compare until the scrub has written the row, which takes
two cycles of the tag port. The command issued in the cycle of that compare has
already read the row, so it can report the same error. A scrub takes and
returns no credit and sends no status. A line write also writes every failing
field of its row back as zero.
