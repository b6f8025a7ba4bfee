Specification
=============

Doradito-CPS is one slice of the carry-propagation scheduler of a TFHE integer
accelerator. It takes integer commands from the host, expands them into block
operations and tracks their dependencies. Eight linear lanes pack two blocks
into one bootstrap input, which is streamed to the slice's own cluster of
bootstrap engines. Results come back into sixteen ciphertext slots, and
ciphertexts that do not fit are moved to and from HBM. The block is one flat
ASAP7 hard macro, ``doradito_cps``, for 1.0 GHz at the SS corner (0.63 V,
100 C). It contains ten SRAM macros and synthesizes to about 118,000 cells
(see `Core area`_).

The ports and their protocols are specified in :doc:`interface`, the host
registers in :doc:`registers`, the commands and their expansion in
:doc:`commands`, and the protocol models in :doc:`models`.

Data formats
------------

A radix block holds a 4-bit plaintext, a 2-bit message under a 2-bit carry. It
is an LWE ciphertext of 1,024 words of 32 bits. Words 0 to 1022 are the mask and
word 1023 is the body. A plaintext v (0 to 15) is encoded as v times 2^27, so
bit 31 is the padding bit and stays 0.

A ciphertext moves as 128 beats of 256 bits. Beat k carries words 8k to 8k+7,
and word 8k+i sits in bits 32i+31 to 32i (lane i). Lane i therefore always sees
the same word positions, and the body is lane 7 of beat 127.

Each lane computes ``a*x + b*y`` modulo 2^32 on a word pair and adds
``c * 2^27`` to the body word only. The weights a and b and the constant c are
5-bit two's complement values (-16 to 15). They are sign-extended and
multiplied, and the sum wraps to 32 bits. Packing two blocks is ``4*x + y``,
which puts two 2-bit messages into one 4-bit bootstrap input.

A function is a 64-bit table entry of sixteen 4-bit outputs, with the output for
input v in bits 4v+3 to 4v. The function table holds 256 entries and is indexed
by an 8-bit function number. The entry travels with every beat of the packed
block to the bootstrap cluster, which returns ``table[func][v]`` as a new
ciphertext of the destination handle.

A block operation (``op_t`` in ``cps_pkg``) names a destination handle, sources
x and y, weights a and b, the constant and the function number. A one-source
operation sets y equal to x and b to 0, so one read serves both lane inputs. An
operation never reads and writes the same handle. Two mark bits (``last_x`` and
``last_y``) tell the handle map that the operation is the last reader of the
value in a source, which no later operation reads before the handle is written
again. The payload word of an operation (``payload_t``, 64 bits) holds, from
bit 0 upwards, the constant, weight b, weight a, the function number and the
destination handle. Bits 63 to 30 are zero. Every operation that the command
unit issues has weight b 1 and the constant 0, so these two fields are driven
as constants up to the payload SRAM and held in no register.

Units
-----

.. csv-table::
   :header: Unit, Module, Job
   :widths: 18 22 60

   Command unit, ``cps_cmd``, "Accepts a command, expands it into block operations, maps its temporaries onto the pool handles, starts the final flush and sends the response."
   Dependency engine, ``cps_dep``, "Backlog of ``BACKLOG_DEPTH`` entries (64, legal 64 to 112), each with two sources, their ready bits and slots. It holds the age matrix, compares the completion tag against every source and selects the oldest ready entry. The payload SRAM holds the rest of each entry. The insert rule lets no command keep more than 47 entries waiting, so entries 47 to 63 are never used (a listed miss, see Core area)."
   Handle map, ``cps_map``, "Residency of the 128 handles, reader counts, slot allocation, fill and evict requests, the tag bus and the bank arbiter."
   Slot banks and crossbar, "``cps_bank`` (x8), ``cps_xbar``", "Bank wrappers with the macro input registers, the capture and skid registers, and the 256-bit crossbar between banks, lanes and stream ports."
   Linear lanes, ``cps_lane`` (x8), "The lane function in two stages (multiply, then add and constant)."
   Issue port, ``cps_issue``, "Credit count, issue hold, function table read and the output register."
   Return port, ``cps_return``, "Return FIFO of ``RETURN_DEPTH`` (8) beats whose free entries are the return credits. It drains into a bank, or into the evict stream when no slot can take the result."
   HBM port, ``cps_hbm``, "Fill stream, and the evict stream with its five-entry output queue."
   Host registers, ``cps_axi``, AXI4-Lite slave on ``axi_clk`` and the timed crossing to the core registers.
   Wrappers, "``cps_sram_*``, ``cps_clock_gate``, ``cps_reset_sync``", "Every SRAM, clock gate and synchronizer stands behind one of these."

The top, ``doradito_cps``, holds the two reset synchronizers, ``cps_axi``,
``cps_cmd``, the scheduler ``cps_sched`` (dependency engine and handle map) and
``cps_datapath`` (every other unit).

Memories
--------

.. csv-table::
   :header: Use, Macro, Wrapper, Count, Words x bits
   :widths: 22 24 18 12 24

   Slot banks, ``fakeram7_256x256``, ``cps_sram_256x256``, 8, 256 x 256
   Function table, ``fakeram_256x64``, ``cps_sram_256x64``, 1, 256 x 64
   Backlog payloads, ``fakeram7_128x64``, ``cps_sram_128x64``, 1, 128 x 64

Slot s lives in bank s/2 (bank = slot[3:1]) at addresses (s mod 2)*128 + k for
beat k. The two slots of a bank therefore share one single-port macro. The
payload SRAM is addressed by the backlog entry index, so at a depth of 64 only
its first 64 words are used. The function table is written from the host
registers and keeps its contents through a core reset.

Each wrapper has the ports ``clk``, ``chip_enable``, ``write_enable``,
``address``, ``write_data`` and ``read_data``, which drive the macro pins
``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``. The
following rules hold for every SRAM:

* Read data appears on ``rd_out`` in the cycle after a cycle with ``ce_in``
  high, ``we_in`` low and the address applied.
* A write replaces the word.
* ``rd_out`` is used only in the cycle after a read. In any other cycle the
  output of a real macro is not defined.
* Every input of a bank or of the function table comes from a register
  beside its macro, with nothing but an inverter between, because the macro
  clock runs ahead of these registers (see `SRAM clock offset`_). The payload
  SRAM's inputs still come from the grant encoder through logic.
* The project's own simulation models of the three macros are in
  ``rtl/macros/`` and carry the macro names. Synthesis treats the macros as
  black boxes.

The kit's behavioral model of ``fakeram7_256x256`` ORs a write into the old word
and the kit holds no model of ``fakeram7_128x64``, which is why the project
keeps its own models. The kit's timing libraries for these macros give one
typical corner only (218 ps clock to output, 50 ps setup and hold), so every
figure that rests on them is an estimate.

Bank ownership
--------------

Five streams use the banks: fill write, return write, evict read, issue x read
and issue y read. A stream owns the bank of its slot from its claim to its last
beat, hold cycles included, and no other stream touches that bank meanwhile. A
stall of one stream therefore never disturbs another. One arbiter in
``cps_map`` grants every claim, so two streams never claim one bank or one slot
in the same cycle.

The select is held in any cycle in which a fill, return or evict may claim a
bank. The issue owns its source banks from the cycle in which its grant is
encoded, and no other stream claims a bank in that cycle. A fill or return
claims its bank before its first write, and an evict before its HBM request is
sent. Bank writes reach the macro one cycle after their request, which the
two-cycle gap between a bank's release and its next access absorbs. The evict
stream keeps its bank until the cycle after the fabric takes its last beat.

The issue releases its source banks when the last read of a block reaches the
macro. A credit hold can keep the word of that read in the bank's skid or
capture register, so an evict that claims such a bank sends its HBM request
only once the word has moved into the lanes, and a drained result may use the
evict stream first. A fill or return may write the bank before then, because a
write leaves that word in place.

The select ignores banks owned by the issue read and grants only while
``issue_accept`` is high, that is, while the block in flight has at most one read
left. The next block's first read therefore follows the last read of the block
before it. When x and y are two slots of one bank, the reads alternate and the
block takes 256 cycles. When x and y are one handle, one read serves both.

A fill or return takes its slot when its first beat arrives. It takes a free
slot in a bank that no stream owns and that holds no source of the oldest ready
entry, and prefers a bank with both slots free. Otherwise it asks the backlog on
the tag bus which banks hold the other sources of the entries waiting on its
handle, and avoids them, to keep the two reads of one block in different banks.
The choice takes two cycles, or three when the query is needed. When results
arrive back to back, the next result's slot is chosen while the one before it is
written. The return port asks for it as soon as the next result's first beat is
captured, and the partner query goes out as soon as the tag bus is free and no
fill waits for it. When the answer is back before the cycle of the last beat,
the grant comes in that cycle and the first beat of the next result follows
without a gap. That needs at least four beats of the finishing result still in
the return FIFO when the next first beat is captured. Otherwise the grant comes
from a register a cycle later, or after a new partner query, and the first beat
waits (see :doc:`interface`), as at the first two boundaries of a train or after
a gap in the beats. The return FIFO absorbs the wait. The early query goes out
before the finishing result's set tag, so it cannot name that result as a
partner. The next result therefore avoids the bank that the finishing result is
leaving as if it held a partner, and takes the other slot of that bank only when
no other usable bank is away from its partners. A return that finds no usable
slot drains into the evict stream. While its drain request waits for the evict
stream, the return asks for a slot again, with a new partner query, whenever one
becomes usable, and takes it if the request has not gone out. A fill that finds
no usable slot is accepted and discarded, and its handle is requested again
later. Neither stream waits for a slot to become free, so a held issue cannot
block the bootstrap cluster or the HBM request channel. A probe in the RTL bench
holds every placement and every answer of the partner query to this rule.

Handle residency and readiness
------------------------------

The handle map keeps one state and one reader count for each of the 128
handles. The reader count is the number of source fields in the backlog that
name the handle, so an operation that reads one handle twice counts twice.

.. csv-table::
   :header: State, Meaning
   :widths: 18 82

   ``HBM``, The only copy is in HBM.
   ``FILL``, A fill has been requested.
   ``CLEAN``, The handle is in a slot and the HBM copy is current.
   ``DIRTY``, The handle is in a slot and holds a result not yet written back.
   ``EVICT``, The slot is being read out to HBM.
   ``EVICT_WAIT``, Every beat is sent and the macro waits for ``hbm_evict_done``.
   ``PEND``, A result for the handle is expected from the bootstrap cluster.

The state changes as follows.

* An operation is inserted only when its destination is ``HBM``, ``CLEAN`` or
  ``DIRTY`` with no readers, no tag is queued and the backlog has room.
  Otherwise insertion stalls. At most one operation is inserted every two
  cycles. The destination's old slot copy is freed and the destination becomes
  ``PEND``. Each source in ``CLEAN`` or ``DIRTY`` enters the entry as ready with
  its slot, and any other source as not ready. The reader counts of the sources
  rise one cycle later through a registered vector, and until then a pending
  read already counts as a reader.
* A handle in ``HBM`` with readers gets a fill request and becomes ``FILL``. The
  fill scheduler sends one request at a time.
* A completed fill makes the handle ``CLEAN`` and sends a set tag. A discarded
  fill returns it to ``HBM``.
* A completed return makes the handle ``DIRTY`` and sends a set tag. A return
  drained into the evict stream makes it ``EVICT_WAIT`` and then ``HBM``.
* The issue grant lowers the reader counts of both sources, one cycle after
  the grant is encoded, through a registered vector. The issue read keeps the
  bank, so the slot cannot change under it.
* A source marked as read for the last time makes its handle dead until the
  handle is written again. A dead handle in ``CLEAN`` or ``DIRTY`` is dropped
  without a write-back once its reader count is zero. No tag is sent, since no
  entry reads it, and the handle becomes ``HBM`` with a stale copy there that
  nothing reads. The marks are cleared at the end of each flush.
* A victim is chosen while fills or results are expected and fewer than ten
  slots are free, counting a slot whose evict is under way as free. A ``CLEAN``
  handle without readers is dropped without a write-back, and a ``DIRTY`` handle
  without readers that is not dead is evicted. The map frees slots this early
  because a result that finds every free slot in an owned bank drains to HBM,
  which holds the return stream for a whole block and costs a fill later, while
  an early write-back of an idle result only uses the evict stream. A handle
  with readers is taken only to break a deadlock with every slot full, and a
  clear tag is sent for it. Clean handles are never written back, so only
  results are evicted.
* An evicted handle passes ``EVICT`` and ``EVICT_WAIT`` and reaches ``HBM`` on
  its ``hbm_evict_done``. No fill of a handle is requested before then.

An entry source is ready when its handle has been computed and sits in a slot.
The tag bus carries one registered tag a cycle (handle, slot, set or clear),
which is compared against both sources of every entry in one cycle. A set tag
makes a matching source ready with the tag's slot, and a clear tag makes it not
ready. Returns go first, so a return tag never waits. Fills and victims keep
one tag waiting each when tags meet. A cycle without a tag may carry the
partner query of a fill or return.

An entry can be selected when both sources are ready and no fill, return or
evict owns either source bank. The select takes the oldest such entry. The age
matrix row of a new entry is written in the cycle after its insert, and the
entry is not a candidate in that cycle, so it is granted two cycles after its
insert at the earliest. In a cycle that cannot issue, the select looks for the
oldest ready entry regardless of bank owners. Fills, returns and evicts then
keep out of that entry's banks until it issues, so it cannot starve.

A command ends with a flush. Once the backlog is empty and no result is pending,
every ``DIRTY`` handle of the destination range is evicted and its
``hbm_evict_done`` awaited, and every other slot copy is dropped. Every handle
is then in ``HBM``, and only then is the response sent. :doc:`models` gives what
the residency and pipeline models check, what their authors decided and what
they leave out.

Critical timing
---------------

The first beat of a dependent packed block must follow the last beat of a
returned result within 13 cycles when no other block is being issued, no fill,
evict or other return is under way, and the return FIFO holds no beat of an
earlier result. From the cycle in which the last beat is on the ``bsr_*`` ports,
the pipeline takes 10 cycles when the return FIFO is empty.

.. csv-table::
   :header: Cycle, Stage
   :widths: 10 90

   0, "Last return beat on the ``bsr_*`` ports, captured at the edge"
   1, "Return FIFO bypassed, write request and ``return_write_done``, bank input registers and completion tag registered"
   2, "Beat written into the bank SRAM. Tag compared in all 2 x ``BACKLOG_DEPTH`` source comparators, ready bits registered"
   3, "Oldest-ready select with bank availability, one-hot grant registered"
   4, "Grant encoded, payload SRAM read, first reads of x and y into the bank input registers"
   5, "Bank SRAM reads beat 0 of x and y, payload word out, function number into the table SRAM input register"
   6, "Bank output captured, table SRAM read"
   7, "Crossbar select into the lane operand registers, table entry captured"
   8, Lane multiply
   9, Lane add and constant
   10, Issue output register drives ``bsi_*``

The beats that arrive while the return stream chooses the slot for its first
beat (two cycles, or three with the partner query) wait in the return FIFO. When
the result arrives without gaps, the FIFO stays that full to the end of the
result, so the last beat reaches cycle 1 up to three cycles late and the return
to issue takes 13 cycles. The limit is met with no margin, and any stage added
between the return port and the east ports breaks it. The ``latency`` bench run
measured 13 cycles until the map began to free slots ahead of demand (see
`Handle residency and readiness`_), and 12 cycles since.

The completion tag is one register that reaches all 2 x ``BACKLOG_DEPTH``
source comparators (128 at a depth of 64) in one cycle. The backlog is placed
compactly with the tag register at its centre. A probe in the RTL bench checks
in every run that each source field whose handle matches a set or clear tag has
its ready bit set or cleared in the next cycle, and that no other source field
changes.

The issue hold is a register that is true exactly when no credit is left for the
next beat. It is loaded from the next-cycle credit count, which is the count,
less a beat loaded into the output register, plus a registered ``bsi_credit``
pulse. A beat therefore enters the output register only with a credit, and
``bsi_valid`` is low while the hold is true. The hold gates (through
``cps_clock_gate``) every issue pipeline register and lane register. Each bank
keeps its own copy of the hold, drops ``ce_in`` for a held block read and keeps
its address register, so the read resumes at release. A one-beat skid register
behind each read bank is not gated. It catches the word on ``rd_out`` in the
first held cycle and feeds the capture stage at release.

The per-block values (destination, function number, weights, constant and table
entry) are caught from the SRAM outputs by registers that are not gated. They
move into the active pipeline with the block's first beat, stage by stage under
the same hold. A hold at a block boundary therefore never applies the next
block's values to the previous block's beats. Neither the tag nor the hold may be
pipelined, and everything between the banks and the east ports moves in
lockstep, so no beat is lost or repeated. The hold may be duplicated near the
bank columns, and its copies are kept from being merged in synthesis.

The evict stream does not hold its bank reads. A read starts only when the
stage register behind the crossbar and the five-entry output queue have room
for it, so a low ``hbm_evict_ready`` stops new reads and never a read in
flight. ``hbm_evict_ready`` reaches only four registers within its cycle: the
port valid, a register of the transfer, its copy and ``evict_stream_done``. A
beat taken at the port leaves the queue's first entry in the next cycle, and in
that cycle the copy selects the second entry onto ``hbm_evict_data``. A read or
drained beat may start in that cycle on the place being freed, so one beat
still leaves every cycle while the fabric keeps ``hbm_evict_ready`` high, and
no port input reaches an entry clock gate.

The return FIFO keeps its occupancy as a row of bits filled from the head, so
each entry enable is one select between the pop and the captured beat, with no
count decode in front of the entry clock gates.

Performance
-----------

.. csv-table::
   :header: Figure, Goal, Measured, Bench run
   :widths: 40 20 20 20

   Completion tag to ready bit in every backlog entry, one cycle, one cycle, every run (probe)
   Last return beat to first dependent issue beat, at most 13 cycles, 12 cycles (13 when the partner query is needed), ``latency``
   Issue interval in a sustained multiply, 128 cycles a block, 132 cycles a block (131 to 135 over seeds 1 to 8), ``workload``

The issue rate misses its goal and is open. On seed 1 the 463 intervals of the
steady state take 1,935 cycles more than 128 cycles each:

.. csv-table::
   :header: Cause, Cycles, Cycles a block

   "No backlog entry ready", "1,217", 2.6
   "Four blocks with both sources in one bank, read at half rate", 508, 1.1
   "A ready entry waits for a bank that a fill, return or evict owns", 210, 0.5

Most of the cycles without a ready entry come from the multiply's expansion.
Each row waits for the row before it through two round trips of the bootstrap
cluster, the low and high digits and then the merge. With the bench's cluster
latency of 400 to 900 cycles and its random return order, a round trip is about
ten blocks, and rows 10 to 13 of a 16-block multiply hold only 22, 18, 14 and 10
operations. Their blocks lose about 700 cycles a run against 128 cycles a block
on seeds 1 to 6, 1.6 cycles a block over the steady state. An expansion in which
a row starts on its low columns while the row before finishes would hide this.
It keeps the digits of several rows in flight, and since an operation enters the
backlog only when no waiting entry reads its destination, each digit holds its
temporary for longer. Whether such an order fits the 32 temporaries that an
operation can name is open.

The rest comes from the sixteen slots. Column values wait a whole row for the
next one, and operand b is read again in every row, so a run makes about 280
fills and 120 evicts. A fill or result that finds every usable slot in a bank of
a partner is placed there, and its readers issue at half rate. Freeing slots
ahead of demand, letting a result that waits to drain take a slot that becomes
usable, and keeping the next result out of the bank that the result before it
leaves brought the mean over seeds 1 to 48 from 136.7 to 132.7 cycles a block.

Clocks
------

.. csv-table::
   :header: Clock, Port, Period (func), Insertion delay cap
   :widths: 15 15 20 25

   ``clk``, ``clk``, 1.0 ns, 350 ps
   ``axi_clk``, ``axi_clk``, 2.0 ns, 420 ps

``axi_clk`` is made outside the macro by dividing ``clk`` by two, and its rising
edges coincide with every other rising edge of ``clk``. The SDC declares it as a
clock generated from ``clk`` at its own port. Transfers between the two domains
are synchronous and timed, with no synchronizer. A request is held stable for a
whole ``axi_clk`` cycle and answered by an acknowledge. Uncertainty is 30 ps for
setup and 8 ps for hold, and on-chip variation is 5% early and late.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
asserted asynchronously at its port, passes a two-flop ``cps_reset_sync`` and
acts synchronously as ``rst`` or ``axi_rst``, because no ASAP7 scan flop has an
asynchronous reset. Registers behind a clock gate hold data only and have no
reset, apart from ``bsi_handle``, whose gate is enabled in reset. The
bootstrap cluster and the HBM fabric port reset from ``rst_n`` too, since they
share the core clock and a reset of one side alone would cut the stream
framing.

.. csv-table::
   :header: Reset, Clears, Seen by the other domain
   :widths: 14 43 43

   ``rst_n``, "Every command, backlog, map, stream and credit state (all handles go to ``HBM``), the pool registers and the status counters. The function table keeps its contents. A running command is lost without a response.", "``STATUS`` shows the core in reset. AXI accesses to core registers are not accepted until the core leaves reset. An access that the reset catches is answered with OKAY and may have no effect, and a read then returns 0."
   ``axi_rst_n``, The AXI interface only. Outstanding AXI transfers are dropped., "Nothing. A core register write already handed to the core completes, and the core keeps running."

A port whose logic is in reset accepts nothing. ``cmd_ready``,
``hbm_fill_ready`` and ``bsr_credit`` are low in core reset, and every valid
output is low. The AXI ready signals are low in AXI reset and, for core
registers, in core reset.

``rst_n`` must be low for at least 16 ``clk`` cycles, which covers the
synchronizer and then the longest pipeline and handshake that the reset must
clear. Assertion through the two synchronizer stages takes up to three edges,
since the port may fall just after an edge. The issue pipeline is the longest at
eleven cycles (cycles 0 to 10 of the timing table), and a reset that lasts that
long also empties every register that is cleared through its valid bit rather
than by a reset value. The crossing handshake holds a request for one
``axi_clk`` cycle, which adds two ``clk`` cycles.

``axi_rst_n`` must be low for at least 8 ``axi_clk`` cycles. Three cover the
synchronizer, two let a crossing handshake in flight complete (request and
acknowledge), and three clear the AXI input, decode and response registers.

Modes
-----

.. csv-table::
   :header: Mode, Case, Clocks
   :widths: 12 20 68

   ``func``, ``scan_en`` = 0, "``clk`` 1.0 ns, ``axi_clk`` 2.0 ns"
   ``shift``, ``scan_en`` = 1, ``clk`` and ``axi_clk`` both 5.0 ns (200 MHz) from the tester

In shift mode the chip bypasses its clock divider, so ``axi_clk`` also runs at
200 MHz. ``scan_en`` drives the test enable of every clock gate, so gated
registers shift.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the south
edge. Each chain holds flops of one clock domain only, so the small AXI domain
takes one chain and the core domain the other fifteen, balanced in length. The
chains are stitched after placement in placement order, and the RTL ties
``scan_out`` to zero. No chain ends on the first stage of a synchronizer. Clock
gates are the kit's ICG (``ICGx1_ASAP7_75t_L``) with SE driven by ``scan_en``.
The SRAMs are not scanned.

Vt mix
------

LVT is the main flavour and provides every flop. SLVT is used for the clock
buffers (about 2% of cells) and on data paths that need it, and at most 25% of
the cells may be SLVT.

Floorplan
---------

The die is 239.760 x 334.800 um (80,272 um2), 1.4 times as tall as wide, with
the core 4.32 um inside its edges. The outline was fixed at RTL freeze from the
synthesized cells and macros of that netlist at 53% starting utilization (see
`Core area`_), and it is set once in the flow settings, so that it stays put for
chip integration. Each later netlist gives its own starting utilization inside
it, which the floorplan reports (53.2% for the RTL of run s3).

::

                    north: cmd_*, s_axi_*
   +-----------------------------------------------------------+
   |  table and payload SRAMs along the north edge             |
   |  command unit    dependency engine          lanes and     |
   |  AXI slave       tag register at centre     issue port    |  east: bsi_*
   +------+-------+------+-------+-------+------+-------+------+
   | HBM  | bank  |      | bank  | bank  |      | bank  |return|
   | port | MY    | chan | R0    | MY    | chan | R0    | FIFO |
   | regs +-------+  A   +-------+-------+  B   +-------+      |  east: bsr_*
   |      | bank  |      | bank  | bank  |      | bank  |      |
   |      | MY    |      | R0    | MY    |      | R0    |      |
   +------+-------+------+-------+-------+------+-------+------+
    west: hbm_*          south: clk, resets, scan

The eight banks stand in two rows of four columns in the southern 60% of the
core. Their pins are M4 stubs on the macro's west edge, and M4 runs
horizontally, so a bank is placed R0 (pins west) or MY (pins east) only.
Columns face each other in pairs across two crossbar channels of about 24 um,
which hold the bank input, capture and skid registers and the first crossbar
level. The two inner columns stand back to back. The west strip holds
the HBM port registers and the east strip the return FIFO and the ``bsr_*``
registers.

The northern 40% holds the dependency engine at the centre, the command unit and
AXI slave near their north pins, the payload and table SRAMs along the north
edge, and the lanes and issue port in the north-east beside the ``bsi_*`` pins.
The ``bsi_*`` pins take the north half of the east edge and the ``bsr_*`` pins
the south half. Signals route on M1 to M7, and routing over the banks uses M5
to M7.

The clock enters at the south centre and is carried on an upper-layer trunk
with wide wires to the centre, then to four branches and 16 taps. Each tap
stands at the centre of an equal share of the registers, since the banks leave
the southern taps of a regular grid almost empty. The tree uses SLVT clock
buffers and places the clock gates at the leaves. The SRAM clock pins are
clocked ahead of the registers that drive them (see the derivation below).

Power grid
----------

Power runs on M8 and M9 straps, fed from the block's supply pins on M9, with via
stacks down to the M1 and M2 rails and to the macros' M4 supply pins. The
straps are:

.. csv-table::
   :header: Layer, Direction, Width (um), Pitch of each rail (um)
   :widths: 15, 20, 20, 25

   M9, vertical, 1.6, 10.8
   M8, horizontal, 1.6, 10.8
   M7, vertical, 0.544, 10.8
   M6, horizontal, 0.288, 10.8
   M5, vertical, 0.12, 5.4
   M1 and M2, "horizontal, on the cell rails", 0.018, 0.54

M8 and M9 carry no signals, so their straps are dense. M6 straps are spread
to leave that layer to signals. M7 straps stand every 10.8 um, since the drop
is worst at the payload SRAM, where they shorten the path from its M4 supply
pins to M8. Static IR drop must stay within 3% per rail, which is 18.9 mV at
0.63 V, so sign-off judges the drop and the power at the SS corner. The macro
is one level, so the whole 3% applies between its M9 pins and every cell rail
and macro pin. For the analysis each slot bank draws 6 mW and each smaller
macro 3 mW. The macros then draw 54 mW, about 86 mA at 0.63 V, of which 76 mA
falls in the bank rows of the southern 60%. Cell power comes from the activity
of the sustained workload run. Sign-off's ir check on run s13's final
database read 15.7 mV on VDD (2.50% of 0.63 V) and 14.9 mV on VSS (2.37%)
at the SS corner, worst at the payload SRAM, an estimate since the macros
draw the power given here.

Sizes and margins
-----------------

Core area
~~~~~~~~~

The block synthesizes to 118,089 cells, 21,475 of them flops, at a backlog
depth of 64 (``make synth`` on the RTL of commit cf50604). It places at about
121,000 cells (121,012 in run p6), and repair on the global routes brings it to
130,665 (run s2). The size follows from the units below, each set by the
entries and widths it must hold, and it is not a target of its own. An earlier
estimate of about 50,000 placed cells was made before the RTL existed. The
sign-off size check allows 1.5 times the locked setting of 100,000 cells, so
the synthesized count is within its ceiling of 150,000.

The table was generated by ``make size`` (``scripts/size_by_unit.tcl`` and
``scripts/size_table.py``) on the RTL of commit cf50604. That synthesis keeps
every instance as a module of its own and so cannot optimize across unit
boundaries. It gives 128,764 cells and 21,544 flops, 9% more cells than the flat
netlist, mostly inverters on flop outputs and buffers at module ports, so each
row is an upper bound. Clock gates are counted as cells, and macros are left
out.

.. csv-table::
   :header: Unit, Cells, Flops, What sets the size
   :widths: 16, 9, 8, 67

   Backlog (``cps_dep``), "28,514", "3,881", "64 entries of two 7-bit sources, two 4-bit slots and three flags (1,600 flops), the upper half of the 64 x 64 age matrix (2,016 flops), 128 tag comparators of 7 bits, and the oldest-entry select through the age matrix, built twice (with and without the bank check). Only entries 0 to 46 are ever used."
   Handle map (``cps_map``), "34,142", "3,992", "128 handles with a 3-bit state, a 4-bit slot and an 8-bit reader count (1,920 flops), twelve 128-bit handle vectors (decoded lines, reads, releases, dead marks, eligibility, 1,536 flops), and the update logic and four 128-way first-set finders that work on them"
   Command unit (``cps_cmd``), "4,147", 328, "The command word, the expansion counters and three selects that resolve an operand to a handle of the pool"
   "Banks and crossbar (``cps_bank``, ``cps_xbar``)", "25,059", "6,280", "Eight banks with three 256-bit registers each (macro input, capture and skid, 6,144 flops), and the 256-bit selects between eight banks, two lane inputs, the evict stream and the bank write ports"
   Lanes (``cps_lane``), "15,536", "1,264", "Eight lanes of 32 bits with five registers each (operands x and y, product sum and carry, result), less 16 carry bits that are always zero, and an 11-row carry-save array"
   Issue (``cps_issue``), "1,603", 456, "Three 64-bit function entries in flight, the 64-bit table write buffer and the credit count"
   Return (``cps_return``), "7,894", "2,419", "Eight 256-bit FIFO entries (2,048 flops), the 256-bit capture register and the 8-way read select"
   HBM (``cps_hbm``), "7,089", "2,113", "Five 256-bit evict queue entries (1,280 flops), and the 256-bit fill, stage and port registers"
   AXI (``cps_axi``), "4,770", 807, "The 64-entry pool of 7-bit handles (448 flops), the 64-bit table staging registers and the timed crossing"
   "Top, resets and glue", 10, 4, "The two reset synchronizers"
   Total, "128,764", "21,544",

After run r1 (commit f9a0ded) the same synthesis gives 128,406 cells and
21,490 flops. The backlog drops to 28,249 cells and 3,837 flops and the handle
map to 34,049 cells and 3,982 flops, because weight b and the constant no
longer cross the boundary between them in registers. The flat netlist had
removed those registers already.

The backlog depth moves the size most. The scheduler alone maps to 42,485
cells at a depth of 64, 57,557 at 96 and 67,439 at 112, so the depth is set to
64, the lowest legal value.

The backlog never holds more than 47 operations, at any depth, so 17 of its 64
entries (27%) serve nothing. This is a miss against the depth's purpose, which
is to hide bootstrap latency. An operation enters only when no waiting entry
reads its destination, and commands run one at a time, so a command's own
writes to its temporaries and destinations hold its later operations out. The
most that waits is 47 operations (ADD or SUB of 32 blocks), 33 for CMP and 31
for MUL. Accepting commands while earlier ones run still left 47 at most (run
w2), since an operation that waits at insert holds the next command's
operations behind it. Letting a writer
enter while its destination still has readers, with later readers of that
destination held until the older ones issue, would raise the most to 63 (ADD or
SUB of 32 blocks) and 34 for MUL, and costs a destination comparator in every
entry. Only renaming every write fills the backlog, and that needs a version of
each handle in every tag and source and a second HBM copy of a renamed handle,
beyond the 128-handle map. ``tb/backlog_peak.py`` computes these figures from
the reference model's expansions. The flops of the banks, lanes, return FIFO and
evict queue, about 12,000, are fixed by the 256-bit streams and the eight
lanes.

The macros take 23,407 um2:

.. csv-table::
   :header: Macro, Size (um), Count, Area (um2)
   :widths: 30 25 15 30

   ``fakeram7_256x256``, 33.25 x 84.0, 8, "22,344"
   ``fakeram_256x64``, 16.72 x 42.0, 1, 702
   ``fakeram7_128x64``, 16.72 x 21.6, 1, 361

The outline was derived once, at RTL freeze. The cell area of the netlist of
commit 28dab38 after the scan flop swap (16,706 um2) and the macro area,
divided by 0.53, gave the core, and the die 4.32 um larger on every side was
solved to be 1.4 times as tall as wide, with widths on the 0.432 um grid and
heights on the 2.16 um row grid. That gave a die of 239.760 x 334.800 um and a
core of 231.120 x 326.160 um (75,382 um2). The die is now fixed, and the RTL
of run s3 starts at 53.25% inside it.

Bank columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

Four columns of 33.25 um and two channels of 24 um take 181 um of the 229 um
core width of run p3, and the remaining 48 um holds the west and east strips
and the halos. Two rows of 84 um and their halos take about 172 um of the 192 um
southern 60%. A bank's 523 signal pins spread over the whole 84 um of its pin
edge at a 0.144 um pitch, with the read data in the lower 37 um, the write data
above it and the address and controls at the top, so every bank must face a
channel with that edge. A channel of 24 x 168 um (4,032 um2) serves four banks.
Their input, capture and skid registers are about 3,140 scan flops, about
1,140 um2 or 28% of the channel. Placement is capped at 65% density in the
channels, which leaves room for the first crossbar level and the repeaters.

Clock latency
~~~~~~~~~~~~~

With LVT buffers the core tree is estimated at 320 to 360 ps at SS to the
northern flops, against the 350 ps cap. SLVT clock buffers and clock gates at
the leaves bring it under the cap. The AXI tree is shorter and is padded by
about 130 ps to match the core tree at the crossing registers, where hold has
only the 8 ps uncertainty as margin. Its latency then equals that of the core
tree and stays under its own 420 ps cap.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold on their inputs (estimate). Their clock pins are
clocked at least 50 ps ahead of the registers that drive them at FF, which is
about 80 ps at SS, because the buffers that make the offset run at about 0.6
times their SS delay at FF. An offset of 50 ps at SS would shrink to about
30 ps at FF and miss hold on all 2,275 SRAM data, address and enable inputs.
With the offset, hold is met without delay cells. It costs setup only on the
paths into the macros, so every bank and table input runs from one register beside its
macro through at most an inverter (run p3 confirms this). Such a path has
1,000 - 30 - 50 - 80 = 840 ps at SS. The read path gains the same offset against
the 218 ps clock to output. The payload SRAM's address and enables still come
through the grant encoder, which is an open item.

Port budgets
~~~~~~~~~~~~

The budgets are input and output delays against the mean clock arrival at the
port registers. Every input other than a ready is registered at the edge, and
every output comes straight from a register placed beside its pin, so the time
left inside covers one flop and a short wire. ``hbm_evict_data`` adds one
two-way select after its registers.

.. csv-table::
   :header: Interface, Clock, Outside, Left inside
   :widths: 30 15 20 35

   Bootstrap issue and return, ``clk``, 400 ps, 570 ps
   HBM fabric, ``clk``, 500 ps, 470 ps
   Command, ``clk``, 450 ps, 520 ps
   AXI4-Lite, ``axi_clk``, "1,000 ps", 970 ps

The time left inside is the period less the outside delay and the 30 ps setup
uncertainty, before the 5% on-chip variation.

Status
------

The RTL is frozen at the RTL of commit e5910a0. That RTL is placed,
clock-treed and globally routed in run s2, whose detailed routing did not
end clean (runs/s2_frozen_rtl.rst). After the
freeze an RTL change needs a reason from a report, a review or a failing
test, and its run record names it. Two changes have been made since, and
neither has been placed:

* the handle map's slot policy, for the workload goal that the frozen RTL
  misses (runs/w1_workload_slots.rst);
* the removal of registers that only ever held a constant or were never read
  (the return producer's pending tag, weight b and the constant of the
  payload), for the sign-off rtl check, whose report found thirteen of them
  turned into constants by synthesis and the payload SRAM's ``wd_in[5]``
  unmatched (runs/r1_constant_registers.rst).

The clock latency and SRAM offset figures rest on the abstract SRAM views and
are estimates. The following items are open:

* The issue interval of a sustained multiply is 132 cycles a block against
  128 with the slot policy changed after the freeze, and 133 in the frozen
  RTL (see `Performance`_).
* Setup at SS reads -27 ps after repair on the global routes of run s2, at
  the oldest-ready select's grant register and the handle map's state.
* Insertion on ``clk`` reads 343 ps mean and 367 ps worst at SS on the
  global routes of run s2, against a cap of 350 ps on every register.
* Skew at the port registers was 156 ps against 50 ps in run s1's sign-off.
* The payload SRAM's address comes through the grant encoder, as the
  critical-timing table plans, and not from a register beside the macro.
* Return to issue meets its 13-cycle limit with no margin in the frozen RTL.
