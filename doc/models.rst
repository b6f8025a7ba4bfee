Protocol models
===============

The handle residency protocol and the credit protocol are checked with two
Murphi models in ``model/murphi``. The message model (``residency.m``) follows
every handle, slot, bank and message between the handle map, the HBM fabric
and the bootstrap cluster. The pipeline model (``pipeline.m``) follows the
dependency engine cycle by cycle, with its tag register, ready bits, select,
grant and bank claims. Both are checked with Rumur. You run them with
``make model``, which calls ``model/murphi/run.sh``. The script generates each
verifier, compiles it with ``cc -O2 -mcx16`` and fails on any error, on any
cover that is not reached and on any run longer than five minutes. The runs
are not part of CI.

Message model
-------------

The model contains the handle map with the states HBM, FILL, CLEAN, DIRTY,
EVICT, EVICT_WAIT and PEND, a reader count per handle, the slot allocation and
the owner of each bank. The backlog keeps its entries in age order, each with
two sources, their ready bits and slots. Tags wait in a queue and are applied
one at a time. The macro has one fill stream, one return stream with its
return FIFO, one evict stream and one issue stream. The HBM fabric has a
request buffer, a fill buffer and a write buffer, serves requests in order and
writes evict data to HBM after a delay, so a fill that passes an evict reads
old data. The bootstrap cluster has an input buffer behind the issue credits
and sends results only against return credits. A handle without readers may
be dropped or evicted as a victim whenever a slot is taken and a fill or a
result is expected, as the map frees slots ahead of demand. Both credit
counts start at zero and are filled by pulses. A command inserts ops until it
ends, then flushes, and the response is sent after the flush.

Every handle carries a small version number. An insert raises the version of
its destination, and every entry records the version it must read. An insert
may mark its two sources as the last reads of their values, as the multiply
marks them together. Each such handle is then dead until it is written again, no later insert may read it, and once its readers have
issued a resident dead handle is dropped without a write-back. Data is
held apart from allocation, since a freed slot keeps its word until a writer
owns its bank.

Each message checks that its receiver expects it: a fill for a handle that is
not in FILL, a result for a handle that is not in PEND and an
``hbm_evict_done`` with no evict outstanding are errors.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Size
   * - Handles
     - 4 (3 in the last-read and progress runs), symmetric
   * - Slots and banks
     - 2 slots, one in each of 2 banks
   * - Backlog entries
     - 2
   * - Ops in all commands of one run
     - 4
   * - Fabric request, fill and write buffers
     - 1 each
   * - Cluster input buffer, return FIFO
     - 1 block each
   * - Tag queue
     - 2

The model checks the following:

- Ownership: one stream owns a bank from claim to release, one handle resides
  in a slot, and each writer owns the bank of its slot.
- Data: every issue read and every evict read finds the latest version of its
  handle, and at the command response HBM holds the latest version of every
  handle that is not dead.
- Order: fills are taken in request order, evict data reaches the fabric in
  request order, and ``hbm_evict_done`` arrives in evict order. The select
  grants the oldest ready entry whose banks are free.
- Credits: no block is sent without room in the cluster and no result without
  room in the return FIFO.
- Deadlock: no reachable state stops, including states with both slots full.
  The progress run also checks that every command can still complete from
  every reachable state.
- Covers: both slots full with a fill waiting, a read victim, a result drained
  to HBM, a discarded fill, an issue held without credit, a refill of an
  evicted result, a full tag queue, a stale set tag and a dead result dropped
  without a write-back are all reached.

Pipeline model
--------------

The model runs one rule per clock cycle. Its inputs in each cycle are the
issue hold, an op insert, beat 0 of a fill, beat 0 of a result and a victim
(dropped or evicted). The tables are the backlog (age order, two sources with
ready bits and slots), the tag queue and tag register, the grant register, the
encode stage, the read stage with the beats left, the owner of each bank, the
word of a last read still held in each bank, the slot contents, and the
residency of each handle. A tag in the register in cycle t sets or clears the
ready bits at the end of t. The select in cycle t uses the ready bits of t,
grants the oldest ready entry whose banks are free, and claims its banks in the
same cycle. Fill and return slots are granted in
the same cycle by the same arbiter, after the select. The issue hold freezes
the encode and read stages and the read of the source banks. The word of a
block's last read leaves its bank after two cycles without a hold, and an evict
sends its request only once no such word is left in its bank.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Item
     - Size
   * - Handles
     - 3
   * - Slots and banks
     - 2 slots in 1 bank
   * - Backlog entries
     - 2
   * - Beats per block
     - 3 (6 when x and y are two slots of one bank)
   * - Tag queue
     - 2

The model checks that a tag has reached every ready bit it was compared with
one cycle later, that no bank is owned by two streams or accessed twice in a
cycle, that an issue read always finds its source handle in the slot, that an
evict never reads a bank that still holds the word of an issue read, that the
first read of a block never meets the last read of the block before, that a
result arriving one cycle after a grant stays out of the granted bank, that
tags meeting in one cycle are both applied without overflowing the queue, and
that the oldest ready entry is granted within ``BEATS + 3`` accepting cycles
without a hold. Held cycles are not counted, because an evict held back by an
issue word waits for the same hold.

Results
-------

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``residency`` (4 handles, safety, deadlock, covers)
     - 19,799,032
     - 378 s on 3 threads
     - no error
   * - ``residency_marks`` (3 handles, last-read marks, safety, deadlock, cover)
     - 6,311,796
     - 70 s on 3 threads
     - no error
   * - ``residency_progress`` (3 handles, last-read marks, safety, deadlock, progress)
     - 6,311,796
     - 353 s on 3 threads
     - no error
   * - ``pipeline``
     - 1,344,349
     - 890 s on 4 threads
     - no error

The three residency runs were last made after idle victims were taken ahead
of demand, on three threads. On three threads the first and the last run take
longer than the five-minute limit of ``make model``, which is set for 15
threads. Before that change the runs took 11,659,754 and 3,348,024 states and
at most 142 s on 15 threads. The pipeline run was last made after the evict
request was held back by an issue word, on four threads. Before that change it
took 689,464 states and 155 to 235 s on 15 threads.

What the models leave out
-------------------------

The message model moves a block as one unit, so credits count blocks, and a
credit stall in the middle of a block is not modelled apart from one at its
start. It has one slot in each bank, so x and y in one bank are left to the
pipeline model. Every handle a command writes is treated as a destination, so
the drop of temporaries at the flush is not modelled. The slot choice is free
among usable slots, which covers every placement preference. Progress is
checked at three handles only, because at four handles the liveness proof
takes over 14 minutes. The full-slot deadlock that needs a held issue, two
fills and a dirty handle at once takes five handles with two slots, which is
past the time limit. The fabric commits evict data and pulses
``hbm_evict_done`` in one step, and tag producers wait while the tag queue is
full. Last-read marks are enabled only in the runs at three handles, because
at four handles they take the safety run past 45 million states and the time
limit. A dead mark stays until its handle is written, while the map clears its
marks at the end of each flush, when no dead handle has a slot copy left.

A result that waits for the evict stream takes a slot in the message model as
soon as one is usable, which the map does through a new partner query.
Neither model follows the choice of the next result's slot while the result
before it is written. The message model lands one result at a time, and the
pipeline model has no second result behind the first, so the grant in the cycle
of the last beat and the next result's use of the bank it leaves are covered
only by the bench.

The pipeline model has one bank, so fills and returns never complete in one
cycle and tags meet only between a completion and a victim. The map is
reduced to whether a handle resides and where, destinations and results are
not followed, and the payload and table reads are left out. A fill or result
takes the lowest usable slot, and one with no usable slot leaves the model.
Victims are chosen freely among resident handles.

Rules
-----

Writing the models required the following rules. Each belongs to the
specification of the handle map and the dependency engine.

#. A set tag that leaves the tag queue is dropped when its handle no longer
   resides in the tag's slot.
#. A handle that waiting entries read is taken as a victim only when no slot
   is free for the waiting fills and results, no handle with zero readers is
   resident, no entry is ready, no issue is in flight and the tag queue is
   empty.
#. A slot given up with a clear tag is fenced, and is not granted to a fill or
   result until the clear tag has been applied.
#. An evict of a dirty handle claims its bank before its HBM request is sent,
   and a victim is only taken in a bank that no stream owns. The request waits
   until no word of an issue read is left in the bank, and a drain may go
   first, so the evict stream never waits on a held issue.
#. A fill for a handle in EVICT_WAIT is never requested. The fill request
   waits for ``hbm_evict_done``.
#. ``issue_accept`` is high in cycle N only when the grant and encode stages
   are empty after N and the block in flight has at most one read left after
   N.
#. The select counts a bank free when no stream owns it, or when its only user
   is the read of the block in flight with at most two reads left, counting
   the current cycle.
#. The arbiter keeps fill, return and evict claims out of the banks of the
   oldest ready entry. A fill then is discarded and a result drains to the
   evict stream as when no slot is free.
#. An insert reads the map as registered at the start of its cycle and is not
   compared with the tag of that cycle.
#. A dead handle is dropped only when it resides and no entry reads it, and a
   dirty dead handle is never evicted as a victim. The command marks a read as
   the last one only when no later operation, in the command or after it, reads
   the value before writing the handle.

Counterexamples
---------------

Four counterexamples came from the protocol as first written. Each is now
prevented by a rule above, and each becomes a testbench run.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Rule
     - Testbench run
   * - Stale set tag
     - A result lands and its set tag waits behind another tag. An op writing
       the same handle is inserted and frees its slot, then an op reading it.
       The late set tag marks the reader ready on the freed slot, which holds
       the old version (21 steps).
     - 1
     - ``stale_tag`` completes a fill and a return in one cycle, inserts a
       writer and a reader of the returned handle two cycles apart, and checks
       that the reader issues only after the new result lands and reads the new
       value.
   * - Early read victim
     - The full-slot deadlock is declared while a fill tag is still queued. The
       tag then makes an entry ready whose other source was just given up
       (19 steps, 4 handles).
     - 2
     - ``early_victim`` holds the issue while every slot fills with handles
       that waiting entries read and a handle is still wanted from HBM, and
       checks that no clear tag is sent for a source of an entry that is ready
       or becomes ready.
   * - Grant into a busy read stage
     - A grant for a block in another bank is accepted while the block in
       flight has three reads left, and the new first read meets its last
       reads.
     - 6
     - Issue back-to-back blocks in different banks with credit stalls in
       their last three beats, and check one read per bank per cycle and no
       lost or repeated beat.
   * - Starved oldest entry
     - A victim evict, a result and a second evict take the bank of the oldest
       ready entry one after another, each in the cycle the bank is released,
       and the entry waits past the bound.
     - 8
     - ``starved_entry`` keeps fills, results and evicts arriving while entries
       wait ready, and checks that the oldest ready entry is granted within
       ``BEATS + 3`` cycles in which the issue could take a grant.

Each model was also shown to catch a fault put in on purpose, in a copy
outside the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Counterexample
     - Testbench run
   * - A fill waits for a slot instead of being discarded
     - ``residency``, 1 slot
     - Deadlock in 23 steps: a fill waits for the only slot, a second fill
       request fills the request buffer, and the dirty handle in the slot can
       never send its evict request.
     - Stall the issue on credits with every slot full and two fills
       requested, and check that the fills are discarded and the command
       completes.
   * - A read victim sends no clear tag
     - ``residency``
     - An entry stays ready on the slot of a dropped handle, and the issue
       reads another handle's data (19 steps).
     - Force evictions of ready sources and check every packed block against
       the reference model.
   * - A fill is requested before ``hbm_evict_done``
     - ``residency``
     - The fill is requested while the evict waits, and ``hbm_evict_done``
       then finds the handle in FILL (23 steps).
     - Delay ``hbm_evict_done`` in the fabric model, read an evicted result
       again, and check that no fill request for it precedes the pulse.
   * - The issue claims its banks at encode instead of at the grant
     - ``pipeline``
     - A result arriving one cycle after the grant takes the granted bank
       (8 cycles).
     - Send a result one cycle after a grant on the bank of its free slot, and
       check that the result takes another bank or drains to HBM.
