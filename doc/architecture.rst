Architecture
============

The slice has two levels. The top, ``llc_slice``, accepts requests from the
mesh, decides their order, tracks misses and victim writes, and talks to
memory. The bank, ``llc_bank``, holds the arrays of one eighth of the cache and
carries out the commands that the top sends it, one at a time in arrival order.
The ports of both levels, the flit layouts and the ordering rules seen at the
ports are defined in the Interface chapter. References such as DR-1 name the
findings listed in the Design review chapter.

.. list-table:: Levels and names
   :header-rows: 1

   * - Item
     - Name
   * - top level and its sign-off configuration
     - ``llc_slice``, ``signoff/llc_slice.toml``
   * - hardened partition, placed eight times
     - ``llc_bank``, ``signoff/llc_bank.toml``
   * - locked limits
     - ``signoff/llc_slice.limits.toml``, ``signoff/llc_bank.limits.toml``
   * - B0 sign-off configurations
     - ``signoff/llc_slice_b0.toml``, ``signoff/llc_bank_b0.toml``
   * - shared types, sizes and flit layouts
     - ``rtl/llc_pkg.sv``

Addresses
---------

A request names a line by its line address ``la[37:0]``, the upper 38 bits of
the 44-bit physical address. The address hash gives the bank as ``la[2:0]``
XOR a three-bit fold of ``la[37:9]``, and the set as ``la[8:3]`` XOR a six-bit
fold of ``la[37:9]`` (the Interface chapter defines both folds). The bank
stores ``la[37:9]`` as the tag. The chip picks the slice with ``la[5:0]``, which
is therefore constant within a slice. Folding the tag into the set spreads one
slice's lines over all 64 sets, where ``la[8:3]`` alone would reach only 8.
Because the folds use only tag bits, the line address of a stored line can be
rebuilt from its bank, set and tag, which is what a writeback needs. Each bank
holds 64 sets of 8 ways of 64-byte lines, so a bank holds 32 KB and the slice
256 KB.

The hash is computed once, in the enqueue cycle. Inside the top a line is
named by its tag, set and bank (the package type ``address_t``, 38 bits like
``la``), which the queue, the miss-status table and the writeback buffers
keep in place of ``la``. The same-set and same-line compares and the bank
commands read these fields directly, and a displaced line's name is its tag
from the bank with the entry's set and bank. Only the txreq arbiter rebuilds
``la``, for the memory reads and writes that it sends.

Top-level units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - port registers
     - an input register and an output register for each mesh channel, placed
       in the spine, and a buffer for each mesh pin in the strip along the
       north edge
   * - address hash
     - bank and set of each incoming request, and the decode of the
       configuration window
   * - request queue
     - 16 entries in arrival order, each holding its request until the
       request's lookup resolves (the rxreq credits equal this depth)
   * - issue
     - one decision a cycle, which picks the oldest eligible request and sends
       it to its bank or merges it into a miss
   * - miss-status table
     - ``MSHR_ENTRIES`` entries (8), each with a 64-byte line
       buffer, the line address, its bank, set and way, a state, and four
       requester slots for the read that missed and the reads merged into it
   * - writeback buffers
     - three buffers of 64 bytes, each held until memory completes its write
   * - configuration
     - the way masks of the 16 partitions
   * - bank crossbar
     - commands and write data to the eight banks, the 256-bit returns from
       them, and the txdat arbiter
   * - feedthrough
     - one register stage in each direction of the 300-bit east-west mesh link
   * - reset
     - the two reset synchronizers, the reset stretch and the reset generation

The number of miss-status entries was set by the first synthesis. Every
count in the allowed range of 8 to 16 gives a top far above the first planned
17,000 cells (about 1,700 cells an entry), so ``MSHR_ENTRIES`` is 8, the count
nearest the plan, with 8 misses outstanding. The top's planned size is 61,000
cells at that count, and the Floorplan chapter gives the measured counts.

Life of a request
-----------------

Enqueue
~~~~~~~

A request is captured in the rxreq input register at the end of the cycle in
which it is valid at the port, hashed to its bank and set, and written into the request
queue. A request to the configuration window is queued in the same way and is
served by the configuration unit without a bank lookup.

At enqueue the request is compared with every queued request and with the
miss-status table, and the results are kept as pairwise same-set and same-line
bits. The comparison is made against the queue and the table as they will be
after the issue and the retires of the same cycle. A request that issues or
retires in the cycle of the enqueue is therefore seen in its new state, and an
entry that loads its fields in that cycle is compared through those fields
(DR-1). An entry allocated in the cycle of the enqueue is compared with its
old address, and the column copy of its load cycle then sets the new request's
bits, since that request is already in the queue. The addresses of the three writeback buffers are compared with
every queued request in every cycle, because the buffers are allocated and
freed at times unrelated to the queue (DR-3). The result is registered for
timing. Its one cycle of lag is harmless because a buffer is allocated by a
miss-status entry that still holds the same set in that cycle and the next.

Issue
~~~~~

A queued request is eligible when all of the following hold:

- No issued queue entry and no live miss-status entry covers its bank and set.
  The one exception is a read that can merge into a live read miss to its own
  line that has a free requester slot and has not yet received both fill
  beats. A miss of a partition with a zero mask allocates nothing and takes no
  merges.
- No live writeback buffer holds its line.
- No older queued request is for the same line, and no older request of the
  same set is waiting for its lookup, so lookups of one set issue in arrival
  order. Merges are exempt from the second rule.
- A command credit for its bank is available, and for a read also a free slot
  in that bank's return FIFO, which the top counts itself. Only lookup reads
  and evict reads hold a return slot.

The issue cycle is an AND of the ready bits of each entry followed by an
age-matrix pick of the oldest ready entry. The chosen request is sent to its
bank as a lookup read (READ) or a lookup victim (WRITE_DIRTY, WRITE_CLEAN), or
merges into the miss-status entry of its line. A merge frees the queue entry
and returns its rxreq credit at once. Line writes and evict reads from the
miss-status table use the same command credits as the issue.

Lookup result
~~~~~~~~~~~~~

The bank's status for a lookup resolves the issued request as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Lookup
     - Action in the top
   * - READ
     - hit
     - The queue entry is freed. The data returns through the reserved return
       slot, with the requester carried through the bank in the command's
       identifier.
   * - READ
     - miss
     - The request takes a miss-status entry, which sends the memory read. The
       queue entry is freed.
   * - READ
     - miss, tag parity error (``sts_err``)
     - The read fails. It takes no entry and sends no memory read. The queue
       entry answers the requester with two error beats and is freed when the
       second is sent.
   * - WRITE_DIRTY
     - hit or miss
     - The request takes an entry, which grants its line buffer to the writer
       on txrsp. The queue entry is freed.
   * - WRITE_CLEAN
     - hit, or miss with a zero mask
     - The request is completed on txrsp at once. No entry is taken and the
       queue entry is freed.
   * - WRITE_CLEAN
     - miss with a nonzero mask
     - The request takes an entry, which grants its line buffer. The queue
       entry is freed.

The status is registered at the top before it resolves, so the actions above
take place in the cycle after the status leaves the bank. A request that takes
an entry is freed from the queue one cycle after the allocation, when the
entry loads its address and fields from the queue. Until then its slot stays
issued and holds the set, and in that cycle the queue copies the slot's
same-set and same-line bits into the entry's column of every queued request.

Only one status can take an entry in a cycle. A second status that needs an
entry in the same cycle is held for one cycle and then allocated. A request
that needs an entry when none is free goes back to waiting in the queue. Apart
from the pseudo-LRU update of a read hit, a lookup changes no state in the
bank, so a request can be retried without anything being undone. Hits never
hold an entry. Lookups therefore go on while every entry holds a miss, and
exactly ``MSHR_ENTRIES`` misses and victim writes can be outstanding (DR-5).

The reservation belongs to the oldest request turned away. The queue keeps
it as a one-hot register over its entries and moves it to the oldest request
waiting for an entry in the cycle after that request is turned away, which
keeps the register off the status path. The holder keeps it through its retry
until its queue entry resolves in any other way than being turned away, or it
merges at issue. While it stands, the last free entry is kept for the holder: a
status of any other request that needs an entry, or a held second status, is
allocated only while at least two entries are free, and is otherwise turned
away as if the table were full. Lookups already in flight therefore cannot
take the entry that frees for the holder, while further free entries are not
left idle.

Turned-away requests wait in the queue until they are released for a retry.
A retire, or a single spare entry, releases the holder (without a reservation,
the oldest waiting request). When entries are spare beyond the one kept for
the holder, every waiting request is released. When the holder resolves, the
reservation passes to the oldest request still waiting, and a request turned
away that is older than the holder takes it over.

Read miss
~~~~~~~~~

The entry sends a memory read whose slice transaction number carries its own
index. If the lookup chose a victim way that holds a valid dirty line, the
entry takes a writeback buffer, waiting for one if all three are busy, and
sends an evict read that copies the line from the bank into that buffer. The
evict read reaches the bank's command FIFO ahead of the entry's line write, so
it reads the old line.

The two fill beats from memory are written into the entry's line buffer, in
whichever order they arrive. The entry has four requester slots, and the read
that missed takes the first. Until both fill beats have arrived the entry
accepts merged reads of its line into the free slots. From then on a read of
the line waits for the entry to retire and then hits (DR-2). With a nonzero
mask the entry sends a line write of the fill into the chosen way with the
dirty bit clear. The requesters are answered from the line buffer. With a zero
mask the line is not allocated, and the requesters are answered from the line
buffer alone.

A read miss retires when its line write is in the bank's command FIFO and every
requester has received both beats. With a zero mask only the second condition
applies.

Victim write
~~~~~~~~~~~~

The writer answers the grant with two data beats, which are written into the
entry's line buffer. The entry then sends a line write into the hit way or,
on a miss, into the way that the lookup chose, with the dirty bit set for WRITE_DIRTY and
clear for WRITE_CLEAN. A dirty line that the allocation displaces goes to a
writeback buffer by an evict read, as for a read miss. A WRITE_DIRTY that
misses with a zero mask is not allocated. Its data is copied from the line
buffer into a writeback buffer and written to memory.

A victim write retires when its line write is in the bank's command FIFO, or,
when it is not allocated, when its data is in a writeback buffer (DR-4).

After either kind of retire, later lookups of the same set enter the bank's
command FIFO behind the line write and see the new line.

Writeback buffers
~~~~~~~~~~~~~~~~~

A writeback buffer is allocated when a displacement is known, at the lookup
result. It sends a memory write whose transaction number carries the buffer's
index and waits for memory's grant. Each buffer records three steps: request
sent, granted and data sent. Its two data beats go to the txdat arbiter only
once both are in the buffer and the grant has arrived, so memory never
receives data for which it has no room. The buffer is freed by memory's
completion. Memory grants and completes every write, so a buffer always frees.
A request for a line that sits in a writeback buffer waits until that
completion and then reads the line from memory.

Data returns
~~~~~~~~~~~~

The txdat arbiter chooses among read-hit returns from the banks, fill data in
the line buffers, writeback data and configuration read data, one beat a cycle.
A hit's return is scheduled when the bank reports the hit, several cycles
before the data reaches the crossbar (see the Pipeline chapter). Bank returns
go ahead of the other sources, except that a return whose status arrives while
another source wants the slot competes only from the next cycle on, and the
other sources, once one of them has lost the slot, take the next one that no
started bank line needs for its second beat.

Each miss-status entry's request to serve a beat from its line buffer comes
from a register. It is raised in the cycle after the fill beat that it needs
has been written, or after a merged read adds a requester, and an entry whose
beat is taken requests its next beat in the following cycle without a gap.

The error beats of failed reads share the line buffers' slot at the arbiter
and go ahead of fill data, since they are rare. They select no line buffer, so
their data is zero. The queue offers them from a register, which it loads with
the oldest failed read. A read that fails is therefore offered three cycles after
its status leaves the bank, and the offer is withdrawn for the cycle after each beat is taken,
in which a beat from a line buffer may be sent.

Each writeback buffer keeps one error bit per beat, set when the bank returns
that evict beat with ``rd_err``. The failed reads' error bits and the
writeback buffers' are delayed like their data, three cycles after the
arbiter's acknowledge, and are ORed into the flit's ``err`` ahead of the txdat
port register. A dirty line with an uncorrectable error therefore reaches
memory marked as poisoned.

Configuration and partitions
----------------------------

Every request carries a 4-bit partition identifier. The configuration unit
holds an 8-bit way mask for each of the 16 partitions, and a set bit allows
the partition to allocate into that way. Lookups compare all eight ways
whatever the mask. Allocation picks the lowest invalid way within the mask,
and else the pseudo-LRU way within the mask. A partition whose mask is zero
allocates nothing. Its read misses are answered from the line buffer, its
dirty victims that miss are written to memory, and its clean victims that miss
are dropped.

The masks are read and written through the configuration window, the highest
4 KB page of the address space. A configuration write is granted on txrsp.
The writer then sends one data beat whose byte ``p`` is the mask of partition
``p``, and the write is completed on txrsp after the masks are written. A new
mask applies to requests issued after that completion. Both resets set every
mask to ``0xFF``.

The bank
--------

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Row address
     - Size (um)
   * - ``fakeram7_64x256``
     - 1
     - tags and state, eight 32-bit way fields a row
     - set
     - 33.25 x 46.8
   * - ``fakeram_256x128``
     - 8
     - data, 128 bits of a line each
     - set, ``way[1:0]``
     - 16.72 x 84.0
   * - ``fakeram_256x64``
     - 2
     - SEC-DED check bits, 64 bits of a line each
     - set, ``way[1:0]``
     - 16.72 x 42.0

The data macros form two halves of four, and ``way[2]`` selects the half.
Data macro ``j`` of each half holds bits ``128j+127:128j`` of the line, and
each half has one check-bit macro. One access reads or writes a whole line in
one half (four data macros and one check-bit macro). The macros have no write
mask and the tag macro has no reset.

Tag format
~~~~~~~~~~

Way ``w`` occupies bits ``32w+31:32w`` of the tag row of its set.

.. list-table::
   :header-rows: 1

   * - Bits of the way field
     - Content
   * - 31
     - parity, chosen so that the XOR of all 32 bits is zero
   * - 30
     - dirty
   * - 29
     - valid
   * - 28:0
     - tag, ``la[37:9]``

An all-zero field is an invalid way with correct parity. A way field whose
parity fails reads as invalid. Because the tag macro has no write mask, a line
write reads the row in the cycle in which it issues, replaces its own way's
field and writes the whole row back in the next cycle. No command issues in
that cycle, so a command issued right after the line write reads the new row.
Assertions in the bank's RTL check in simulation that no tag read issues in the
cycle of a row write, and that a command issued right after a line write of its
set reads the written field. A row scrub after a parity error uses the same
read and write.

Data protection
~~~~~~~~~~~~~~~

Each 64-bit word of a line, with its 8 check bits, forms a (72,64) SEC-DED
code. Check byte ``i`` of the check-bit row covers line bits ``64i+63:64i``. A
single flipped bit among the 72 is corrected. Two flipped bits in one word are
detected, and the beat that carries the word is returned with ``err`` set. Beat
0 carries words 0 to 3 and beat 1 words 4 to 7.

Replacement
~~~~~~~~~~~

Each set has a tree pseudo-LRU of 7 bits, held in flip-flops (448 a bank) and
cleared by reset. The root bit chooses between ways 0 to 3 and ways 4 to 7, the
next level between pairs and the leaves between the two ways of a pair. A bit
points to the half that is to be replaced next, and a bit of one points to the
upper half (the higher way numbers). An access to way ``w`` sets
every bit on the path to ``w`` to point away from it. A lookup read that hits
and a line write count as accesses. No other command changes the bits.

To choose a victim within a mask, the walk starts at the root and follows each
bit, except that where the half that the bit points to holds no way of the mask
it takes the other half. The walk is used only when every way of the mask is
valid. Otherwise the lowest invalid way of the mask is chosen. With a zero mask
no way is chosen and the status reports that nothing can be allocated.

Command processing
~~~~~~~~~~~~~~~~~~

The bank takes four commands: lookup read, lookup victim, evict read and line
write. It behaves as if it executed them one at a time in arrival order. In
particular, a command that reads a set's tag row after a line write of that
set sees the row that the line write stored, and a read of a line after its
line write returns the new data.

.. list-table:: Bank FIFOs
   :header-rows: 1

   * - FIFO
     - Depth
     - Flow control
   * - command
     - 4 commands
     - credit to the top when a command leaves the FIFO
   * - write data
     - 2 lines
     - credit to the top when a line's data leaves the FIFO
   * - return
     - 2 lines
     - slots counted by the top, which pops each beat

Reset of the bank
~~~~~~~~~~~~~~~~~

The tag macro keeps whatever it holds across a reset. After every reset the
bank writes all 64 tag rows as zero, one row a cycle, which marks every way
invalid with correct parity (DR-6). Only then does it return its command and
write credits. A reset therefore empties the cache, dirty lines included.
