Protocol models
===============

The ordering and replay rules of the slice are checked by two explicit-state
models in Murphi. The message model covers the cores, the slice and memory at
the level of their messages. The pipeline model covers the top level cycle by
cycle, with the request queue, the miss-status table, the writeback buffer and
the bank's command FIFO as the Architecture chapter describes them. Both are
compiled by rumur into C checkers and run by ``make model``, which calls
``make -C model``, outside CI. Each checker runs with two threads and a limit
of 300 s. A run fails on an assertion, an invariant, a deadlock, a time-out or
a cover statement that no state reaches.

Each rule of the design that the models depend on is a Boolean constant at the
top of its model. ``make -C model faults`` sets each of them false in turn and
requires a counterexample, so every check below is seen to fail once. Every
counterexample has a directed testbench case in ``tests/cases/`` that checks
what the slice must do in its situation. For the memory write grant and the cut
memory writes, whose failures are in memory, the case checks the slice's side
only.

Common abstractions
-------------------

Data are tracked as versions of a line rather than as values. When a victim
write reaches the port, every copy of its line that already exists (in the
cache, a line buffer, a writeback buffer, a bank command or status, memory, a
message in flight, and the data a waiting read expects) becomes one version
older, and the new data are version 0. A read expects version 0 when it reaches
the port, and the slice must return data of the version that the read expects
at the time it is answered. Versions stop at 2, so data that are two or more
writes old are not told apart.

Memory may answer its queued requests in any order, so a memory read can
overtake an earlier write. This is the case that the writeback buffer compare
exists for. With an in-order memory the pipeline model does not see DR-3 at
all.

A warm reset empties the slice in one step and advances the reset generation.
Requests that the slice had accepted are lost. A core that already holds a
grant still sends its data beats with the old generation. Memory keeps every
request, and its replies arrive after the reset with the old generation. Writes
that memory had received whole before the reset are performed before any
request sent after it, and the contents of memory then count as the latest
data. The testbench's memory agent behaves the same way at the reset of the
crosspoint port.

A memory write that the reset cuts short (not yet granted, or granted with
fewer than two beats sent) never receives its remaining beats. Memory may
still grant it, and the grant reaches the slice with the old generation. The
Interface chapter has memory drop such a write once it sees a transfer of a
newer generation. The models also let memory drop it at any time after the
reset, as a time-out would (see Findings).

Message model
-------------

``model/llc_messages.m`` holds two cores, the slice and memory. A core sends a
READ, WRITE_DIRTY, WRITE_CLEAN, configuration write or configuration read when
the request queue has a credit. The slice resolves the lookup of any eligible
queued request in one step, using the eligibility rules of the Architecture
chapter (Issue). Grants, read data and completions reach the cores at once.
Fill beats, victim beats and configuration beats travel to the slice as
separate messages in any order, and so do memory's grants and write
completions. Memory requests wait in memory until memory serves them, in any
order.

A writeback buffer sends its write request, waits for memory's grant, sends
beat 0 and beat 1 in two steps, and is freed by the completion. Memory grants a
write only when it can reserve one of its write buffers, and it completes the
write once both beats are in that buffer. The beats of all writers reach memory
over one data channel, in order. Memory takes the beat at the head of the
channel only into the write buffer reserved for its write, so a beat without a
reservation stops every beat behind it. Memory takes a beat whose write holds
a buffer in the step that sends the beat or grants the write. Taking it later
would change nothing that the slice sees, since the completion can still come
at any later step. Memory discards the beats of a write that it has dropped.

Memory has one write buffer, which the slice shares with one other writer. The
other writer is granted the buffer only while a write of the slice waits for a
grant, which is the only time the two compete. It then sends its two beats and
is completed when memory has taken them. It writes once in each run.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - requesters
     - 2 cores, one request each, one partition each
     - 7-bit sources, 16 partitions
   * - lines
     - 3, two in set 0 and one in set 1 of one bank
     - 8 banks of 64 sets
   * - ways
     - 1, so a partition mask is on or off
     - 8
   * - request queue
     - 2
     - 16
   * - miss-status entries
     - 2, each with 2 requester slots
     - 8 to 16, each with 4 slots
   * - writeback buffers
     - 1
     - 3
   * - messages in flight to the slice
     - 4 data beats, 2 grants or completions
     - rxdat 4 credits, rxrsp 4 credits
   * - requests queued in memory
     - 6
     - not limited by the slice
   * - memory write buffers
     - 1, shared with one other writer
     - not specified
   * - beats in the data channel into memory
     - 4
     - not specified
   * - requests per run
     - 3
     -
   * - warm resets per run
     - 1
     -

The model checks the following.

- A read returns the version it expects, and a configuration read returns the
  masks of the last configuration write ahead of it.
- Requests to one line are looked up in their order at the port.
- No message reaches a state that does not expect it. Examples are a grant,
  read data or a completion to a core that is not waiting for one, a fill or
  victim beat for an entry of another kind, a duplicate beat, a configuration
  beat with no granted write, a memory grant for a buffer that has not sent its
  request or was already granted, and a completion before both beats.
- No two miss-status entries hold the same set.
- No state is left with a request or message in flight, a write in memory or
  the other writer's write unfinished, and no rule enabled.

Every rule moves a request or a message forward and the number of requests and
of the other writer's writes is bounded, so the model has no cycle apart from
the one rule that is enabled once the slice has drained. Every run of rules
therefore ends in a state with no other rule enabled, and the checker's
stuck-state detection finds every state from which the slice cannot drain,
lost responses included.

Pipeline model
--------------

``model/llc_pipeline.m`` is one rule per clock cycle. The rule takes the
environment's choices for the cycle as parameters: a request at the port, a
fill beat, write grant or write completion from memory (or memory dropping a
write that a reset cut short), a victim beat from a core, and whether the bank
executes a command. The top's decisions read the registers as they were at the
start of the cycle, and the steps are applied in this order.

.. list-table:: Steps of one cycle
   :header-rows: 1

   * - Step
     - Action
   * - credits
     - rxdat, rxrsp and bank command credits returned in the previous cycle
       are counted.
   * - bank
     - Unless it waits, the bank executes the oldest command of its FIFO and
       writes its status register. A line write updates the set.
   * - miss-status entry
     - The entry takes a free writeback buffer if it needs one, sends an evict
       read or a line write (these go ahead of any lookup), copies a dirty
       victim with a zero mask into its buffer, and answers one requester from
       its line buffer.
   * - issue
     - The oldest ready queue entry merges into the entry or is sent to the
       bank as a lookup.
   * - retire
     - An entry whose retire conditions held at the start of the cycle is
       freed.
   * - load
     - The entry allocated in the previous cycle loads. The queue slot that
       took it, still issued until now, copies its same-set and same-line
       bits into the entry's column of every other queued request and frees.
   * - lookup result
     - An evict read's status fills the writeback buffer. A lookup's status,
       held for one cycle in the top's status register, resolves its queue
       entry as a read hit, a completion of a clean victim, an allocation of
       the entry, or a return to waiting (turned away) when the entry is busy
       or is kept for the holder of the reservation. The bank's status of the
       previous cycle moves into the status register.
   * - wait flags
     - A turned-away request sets its wait flag. A retire, or a free entry at
       the start of the cycle, releases the holder of the reservation, or
       without one the oldest waiting request. With no reservation, a free
       entry that no lookup takes in the cycle releases every waiting request.
   * - reservation
     - Unless its holder stays in the queue and no older request waits, the
       reservation moves to the oldest request whose wait flag was set at the
       start of the cycle, or lapses.
   * - rxdat, rxrsp
     - A beat is written into the line buffer, a grant lets the writeback
       buffer send its beats, or a completion frees the writeback buffer.
       Transfers of another generation are dropped. Both return their credit
       in the next cycle.
   * - writeback buffer
     - A full buffer sends its write request to memory. A granted buffer sends
       both beats, which the model merges into one step.
   * - enqueue
     - A request at the port is written into a free queue slot, with its
       pairwise bits computed against the queue and the table as this cycle
       leaves them. An entry allocated in this cycle counts as no match, since
       the slice compares it with its old address, and the next cycle's load
       sets the bits.

The queue has fixed slots, an age matrix and stored same-set and same-line bits
between slots and towards the miss-status entry. A slot that frees clears its
column, and the load that follows an allocation copies the column of the slot
that took the entry into the entry's column. The writeback buffer address is compared with every
queued request in every cycle.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Model
   * - requesters
     - 2 cores, one request each
   * - lines, ways
     - 3 lines as in the message model, 1 way
   * - request queue
     - 2 slots
   * - miss-status entries
     - 1, with 2 requester slots
   * - writeback buffers
     - 1
   * - bank command FIFO
     - 2 entries, 2 credits
   * - rxdat and rxrsp credits
     - 2 and 1
   * - requests queued in memory
     - 3
   * - partition masks
     - all set, or zero for one core's partition, from power-on, and all set after the reset
   * - requests per run
     - 3
   * - warm resets per run
     - 1

The table has one entry because a lookup can only find every entry busy when
there are fewer entries than sets in use, and the model uses two sets. With one
entry the table never has two free entries, so the rule that lets another
request allocate beside the entry kept for the holder is not exercised.

The pipeline model makes the data, order and message checks of the message
model, configuration aside. It also checks that every set has at most one
issued lookup or live miss in every cycle (a slot in its load cycle counts
with its entry), that the bank's command credits
and its FIFO occupancy add up to its depth, and that no request takes the entry
while an older request that was turned away still waits for it. The order
check uses an arrival order kept apart from the age matrix. Every state whose
successors are all the same state is reported as a deadlock. Once the model
has drained after its three requests it starts again from power-on.

The last check stands in for starvation, which the models cannot express.
Starvation is a request overtaken forever, a liveness property under fairness.
rumur checks safety properties and a ``liveness`` property that only asks that
a good state stays reachable from every state, which holds with or without the
reservation because the cores can always stop sending. The model therefore
checks the bounded form, no overtaking at all, and ``MISS_RESERVATION`` set
false shows the first overtaking. It does not show the repetition, since the
model has three requests per run. The check is stricter than the design, where
a younger lookup can still take an entry in the cycle before the reservation
moves to an older request that was just turned away. With one bank and two
sets the model cannot reach that case, because the younger lookup would have to
be in flight in the set of the live miss or of the older request.

Results
-------

The figures are from one run of ``make -C model`` of the files committed with
this chapter, with two threads for each checker, on a machine shared with
other jobs. The whole target, compilation included, took 3 min 50 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Bits per state
     - Result
   * - message
     - 487,863
     - 1,714,423
     - 15 s
     - 422
     - no error, all 18 covers reached
   * - pipeline
     - 318,429
     - 2,165,747
     - 199 s
     - 315
     - no error, all 20 covers reached

The figures below are from one run of ``make -C model faults``, which followed
it and took 11 min 24 s. Each line is the model with one rule set false. With two threads the first
error found, and the states explored until then, differ from run to run.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule set false
     - First error
     - States
   * - message
     - ``RESET_GENERATION``
     - fill beat for an entry with no read miss
     - 851
   * - message
     - ``RETIRE_VICTIM_AT_LINE_WRITE``
     - invariant "one miss per set"
     - 41,295
   * - message
     - ``WRITEBACK_COMPARE``
     - read returns stale data
     - 136,734
   * - message
     - ``WRITE_GRANT``
     - deadlock
     - 152,614
   * - message
     - ``DROP_CUT_WRITE``
     - deadlock
     - 103,848
   * - message
     - ``CUT_WRITE_TIMEOUT``
     - deadlock
     - 102,462
   * - pipeline
     - ``ENQUEUE_AFTER_UPDATE``
     - invariant "one lookup or miss per set"
     - 4,433
   * - pipeline
     - ``COPY_AT_LOAD``
     - invariant "one lookup or miss per set"
     - 5,115
   * - pipeline
     - ``MERGE_UNTIL_FILL``
     - deadlock
     - 113,203
   * - pipeline
     - ``WRITEBACK_COMPARE_LIVE``
     - read returns stale data
     - 207,762
   * - pipeline
     - ``RETIRE_VICTIM_AT_LINE_WRITE``
     - invariant "one lookup or miss per set"
     - 144,612
   * - pipeline
     - ``RESET_GENERATION``
     - beat for no entry
     - 3,928
   * - pipeline
     - ``CREDIT_STALE``
     - deadlock
     - 97,017
   * - pipeline
     - ``LOOKUP_SEES_RETIRE``
     - deadlock
     - 97,674
   * - pipeline
     - ``MISS_RESERVATION``
     - a younger request takes the entry ahead of one turned away
     - 73,635

Findings
--------

With the rules of the Architecture and Interface chapters, the decisions below
and the time-out assumed for cut memory writes, neither model finds an error.
The models found the following.

A lookup result in the cycle of a retire
  A miss's lookup result arrives in the cycle in which the only entry retires.
  The request finds the table full and goes back to waiting for an entry to
  free, but the retire of that cycle has already woken the waiting requests,
  and nothing wakes it again. A later read of the same line waits behind it,
  and the slice never drains. A free entry at the start of a cycle therefore
  also releases a waiting request (see Decisions). Test:
  ``model_lookup_at_retire.case``.

A memory write cut by a warm reset
  A warm reset can fall after a write request and before its beats. If memory
  kept such a write, it would wait for beats that never come, and the model
  never drains (``DROP_CUT_WRITE`` set false). The slice first answered this by
  sending its beats ahead of the request. With the grant of the Interface
  chapter the request must go first, so memory drops the cut write instead.
  Tests: ``model_writeback_reset.case`` and ``model_drop_cut_write.case``, which
  cut a write before its grant, between the grant and its beats and between
  the beats, and let a stale grant arrive after the reset.

A cut memory write that memory keeps
  The Interface chapter has memory drop a cut write once it sees a transfer of
  a newer generation. If the slice sends nothing more after the reset, memory
  never sees one. A write that memory had granted keeps its write buffer, which
  other requesters need, and one that it had not granted keeps its place in the
  queue. In the counterexample (``CUT_WRITE_TIMEOUT`` set false) a dirty victim
  with a zero mask is written to memory and granted, the reset falls before its
  beats, and the run has no request left. Both models assume that memory also
  drops a cut write after a time-out. The Interface chapter should allow this,
  or have memory drop such writes when the crosspoint port is reset. Test:
  ``model_cut_write_timeout.case``, in which the testbench's memory drops the
  write when the crosspoint port enters reset.

Memory write data without a grant
  With ``WRITE_GRANT`` set false the slice sends its beats right after the
  write request, and memory still reserves a write buffer before it takes
  them. Memory grants its only write buffer to the other writer while the
  slice's write waits. The slice's beats reach the head of the data channel
  first and cannot be taken, the other writer's beats behind them never
  arrive, and neither write completes. This is the hang that the grant
  removes. Test: ``model_write_grant.case``, in which memory's one write
  buffer is held while three writes of the slice wait for their grants.

A younger request takes the entry of a turned-away one
  With ``MISS_RESERVATION`` set false, a dirty victim of line 2 with a zero
  mask holds the entry, and a read of line 0 finds it busy and is turned away.
  A younger read of line 1, in the same set, issues in the cycle in which the
  entry retires, while the older read still has its wait flag set, and its
  lookup takes the freed entry. The older read can only find the entry busy
  again. Repeated with new requests, this is the starvation that the
  reservation prevents. Test: ``model_miss_reservation.case``.

A writeback across a warm reset
  After a warm reset the slice no longer knows the writes it sent before it. A
  write of line Y sent before the reset could reach memory after a write of Y
  sent after it and overwrite the newer data. The slice cannot order the two.
  Both models assume that memory performs the writes it received before a warm
  reset before any request sent after it. The Interface chapter does not state
  this. Test: ``model_reset_writeback_order.case``, which releases the old write
  first and checks the slice's side.

A stale transfer and credits
  The crosspoint's credit count restarts at a reset, so a stale fill beat
  arriving after it uses a new credit. If the slice drops it without returning
  the credit, two stale beats leave the model's crosspoint with no rxdat
  credit, and the next fill never arrives. A stale transfer is credited as any
  other. Test: ``model_stale_credit.case``.

Decisions
---------

The models had to settle the following questions, which the Architecture
chapter leaves open. The answers are part of the specification.

.. list-table::
   :header-rows: 1

   * - Question
     - Decision
   * - What happens to a read that merges in the cycle in which the second
       fill beat arrives?
     - The merge is accepted. The fill-arrived flag is set by the write of the
       second beat and stops merges from the next cycle. Requesters are
       answered only from that cycle on, so the merged read is already in the
       list and is answered from the fill.
   * - When is a writeback buffer allocated relative to the evict read?
     - At the lookup result that shows a dirty line in the chosen way, or, for
       a WRITE_DIRTY that misses with a zero mask, its own line. If no buffer
       is free the entry waits. The evict read is sent only after the buffer is
       allocated, and the line write in a later cycle, behind the evict read in
       the bank's FIFO. The buffer's address is compared from its allocation.
   * - How is a victim write of a line that is being filled ordered?
     - By arrival. A victim write that arrives after the read waits on its set
       until the read miss retires, then hits the filled line and writes over
       it. The merged readers get the fill. A victim write that arrives first
       makes the read wait by the same-line rule and the read then hits the
       victim's data.
   * - What does a stale reply do to credits?
     - It is credited as any other transfer, and is then dropped, with no
       other effect.
   * - What does a lookup result that needs an entry do in the cycle in which
       an entry retires?
     - The request is turned away and sets its wait flag. The free entry at
       the start of the next cycle releases it (with a reservation, only the
       holder), so it issues again. Without that release nothing wakes it
       (``LOOKUP_SEES_RETIRE`` set false).
   * - Who uses the bank's command port when an entry and the issue both want
       it?
     - The entry's evict read or line write. The issue sends a lookup only in a
       cycle with no entry command and with a command credit. A merge needs
       neither.
   * - When does an entry retire?
     - In the cycle after the last of its conditions is registered (line write
       sent, last requester answered, or data in the writeback buffer).
   * - How are configuration requests ordered in the queue?
     - The 64 lines of the configuration window count as one line for the
       same-line rule. A configuration write keeps its queue entry from its
       grant until its completion, so a configuration read behind it returns
       the new masks.
   * - How long may a reply stay in flight?
     - The reset generation has two bits, so a reply that outlives four
       resets by either input alone would be taken as current. The models
       allow one reset. Memory must answer, or the system must drop, every
       reply before three more such resets follow its request. The testbench's
       memory agent delivers every held reply, and a run fails if one of them
       carries the generation that a reset has just begun.

Design review findings
----------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Model
     - Rule set false
     - Error
     - Test
   * - DR-1
     - pipeline
     - ``ENQUEUE_AFTER_UPDATE``, ``COPY_AT_LOAD``
     - a read enqueued in the cycle of the miss's allocation, or of its load,
       issues into the set while the miss is live
     - ``model_enqueue_same_cycle.case``
   * - DR-2
     - pipeline
     - ``MERGE_UNTIL_FILL``
     - a read merges in the retire cycle and is never answered (deadlock)
     - ``model_merge_at_fill.case``
   * - DR-3
     - both
     - ``WRITEBACK_COMPARE_LIVE``, ``WRITEBACK_COMPARE``
     - a read of a displaced dirty line reads memory before the write
       completes
     - ``model_writeback_read.case``
   * - DR-4
     - both
     - ``RETIRE_VICTIM_AT_LINE_WRITE``
     - a lookup enters the set of a victim write that hit before its line
       write
     - ``model_victim_hit_read.case``
   * - DR-7
     - both
     - ``RESET_GENERATION``
     - a beat from before the reset is taken by a reused entry or by a new
       configuration write
     - ``model_stale_fill.case``

DR-5 (throughput), DR-6 (power-up contents of the tag macro), DR-8 (release of
reset across credit interfaces) and the physical findings are outside both
models.

What the models leave out
-------------------------

- Sizes beyond those in the tables. A requester list never fills, because
  that needs three readers of one line. The message model never retries a
  lookup, because with two entries and two sets every request that would find
  the table full is held back by its set first. The pipeline model covers the
  retry and the reservation.
- A fourth request in the message model, which would exceed the time limit.
  One run of the committed model with ``REQUEST_LIMIT`` set to 4, outside
  ``make model``, found no error in 12,007,798 states and took 407 s with two
  threads.
- More than one write buffer in memory, more than one other writer, and
  memory's fairness between writers. Memory may grant in any order, and the
  other writer writes once a run. The pipeline model has no other writer.
- The two memory write beats in the pipeline model, which are sent in one
  step. The message model sends them in two steps, so a reset can fall
  between them.
- Partition masks other than all or nothing, pseudo-LRU replacement and the
  lowest-invalid-way choice, since each set has one way.
- The bank crossbar, the return FIFO and its slots, the write data FIFO and its
  credits, the txdat arbiter, the tx credits (the crosspoint always accepts),
  the hit latency, and error correction. Read data reach a core in one step.
- The duration of a reset, the tag clearing that follows it, and power-on reset
  in mid-traffic. A warm reset is one step, and only one is made per run, so
  stale replies of two old generations never meet.
- Configuration requests in the pipeline model, whose masks are fixed from
  power-on.
- Livelock across several states in the pipeline model. Its deadlock check
  finds only states whose every successor is the same state. The message model
  has no cycles, so its check is complete.
- Starvation, a liveness property under fairness, as described under Pipeline
  model. Only its bounded form, no overtaking of a turned-away request, is
  checked.
- The second lookup status of a cycle, which the design holds for one cycle,
  and the case of two free entries, since the pipeline model has one bank and
  one entry.
- Requester identifiers beyond the core, and more than one outstanding request
  per core.
- Tag parity errors, failed reads and poisoned writeback data, and the
  address hash. The models name lines and sets directly.
