Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it and
were given only the requirements and the plan, and a second review covered the
changes that followed. The rows marked M list the faults that the protocol
models found while they were written (see :doc:`models`). Each row names a
failing case, its fix in the specification and the testbench run
(``+test=NAME``), protocol model or run record that covers it. Items marked
planned do not exist yet.

.. csv-table::
   :header: ID, Failing case, Severity, Fix or reason for none, Covered by
   :widths: 7 38 10 27 18

   DR-1, "The last credit is spent. A hold taken from the registered count keeps sending an uncredited beat each held cycle, and the read in flight on ``rd_out`` is lost at the gated capture register.", serious, "Hold loaded from the next-cycle count, ``bsi_valid`` low while held, skid register behind each read bank, per-block registers not gated.", "``stall``, credits ending at block boundaries, mid-block and on the last beats"
   DR-2, "A grant in cycle 3 owns its bank only from cycle 5, so a return arriving in cycle 4 takes a slot there and two streams share one bank. A fill and a return can also take one slot together.", serious, "One arbiter grants every claim. The select waits while a fill, return or evict may claim, nothing else is claimed in the cycle a grant is encoded, and fills and returns claim before their first write.", "``latency`` (returns at every spacing after a grant), ``pipeline`` model"
   DR-3, "With all slots full and every waiting entry also waiting on a handle in HBM, the map deadlocks, or an entry issues from a slot that now holds another handle.", serious, "Readiness follows residency. Tags set or clear, evicting a read handle clears, colliding tags queue.", "``residency`` model, ``slots``"
   DR-4, "A held issue keeps its two banks, a return finds free slots only there, the return FIFO fills and no credit ever comes back.", serious, A return with no slot drains into the evict stream., "``residency`` model (finite cluster buffer), ``hbm``, ``evict_hold``"
   DR-5, "The pool sat in the AXI domain. An AXI reset alone in mid-command hands out a handle whose result is still pending, or empties the pool.", serious, "The core domain owns all command state. Core register accesses wait for the core, and ``cmd_ready`` is low in core reset.", "``reset_core``, ``reset_axi``"
   DR-6, "Lowest-free-slot allocation puts both sources of a block in one bank, and an 8-block add runs near 256 cycles a block.", serious, "Prefer a bank with both slots free, else avoid the banks of resident partners.", "``workload`` (132 cycles a block against 128, open), ``partner``"
   DR-7, "An SRAM clock offset of 50 ps sized at SS shrinks to 30 ps at FF, and every SRAM input misses hold, needing about 11,000 hold buffers.", serious, "Offset of at least 50 ps at FF, about 80 ps at SS.", Clock check on the first clock tree (planned)
   DR-8, "Depth was set from the synthesized count, but placement adds about 8,000 cells and 0.17 um2 a cell is too small.", moderate, "Depth set from the scheduler's synthesized count to 64, the value nearest the planned 50,000 placed cells. The placed design has about 117,000 cells, so the core is sized from the measured area.", "Run records p1, p2 and p3"
   DR-9, "A block whose bank is still owned by the block before it is selected only after that block's last read, so each such block takes 130 cycles.", moderate, "The select ignores banks owned by the issue read and grants while the block in flight has at most one read left (``issue_accept``).", ``workload``
   DR-10, "The core clock reaches northern flops in 320 to 360 ps at SS with LVT buffers, over the 350 ps cap.", moderate, SLVT clock buffers and clock gates at the leaves., Clock check on the first clock tree (planned)
   DR-11, "Without a clean state every filled operand is written back before reuse, and a 32-block multiply runs at 256 cycles a block.", moderate, Clean handles free their slot without a write-back., "Check in every run that only handles the command writes are evicted, ``arith32``"
   L-1, A core reset alone cuts the framing of the bootstrap and HBM streams., minor, The cluster and the fabric port reset from ``rst_n``., ``reset_core``
   L-2, A 32-block multiply may not fit its temporaries in the handles left beside its operands., minor, The budget is specified and the reference model asserts it., "Reference model, ``arith8`` (pool at the budget and one below), ``arith32``"
   L-3, Two commands that write one handle need an order., minor, "Commands run one at a time, so writes land in command order.", ``arith8``
   L-4, The issue read and a new entry's write meet on the payload SRAM., minor, The read wins and the write waits one cycle., ``latency``
   L-5, The AXI clock runs at 200 MHz in shift mode only if the chip bypasses its divider., minor, "Stated as a chip requirement, both clocks 5.0 ns in shift mode.", Scan shift simulation and shift-mode timing on the first clock tree (planned)
   L-6, The AXI tree needs about 130 ps of padding at the crossings., minor, Padding is part of the clock latency budget., Clock check on the first clock tree (planned)
   L-7, "Readiness must include bank availability, and the oldest entry could starve.", minor, "Defined so, and checked for starvation.", ``pipeline`` model
   L-8, "The plan said the kit has no ``fakeram7_256x256`` model, but it has one, whose write ORs into the old word.", minor, The project's own SRAM models replace the kit's., Every bench run
   R2-1, A credit hold at a block boundary applies the next block's weights and constant to the previous block's beats., serious, Per-block values move into the active pipeline with the first beat under the hold., "``stall``, holds at block boundaries"
   R2-2, A held issue deadlocks the cluster through a fill blocked on slots and the common HBM request channel., serious, "A fill with no slot in an unowned bank is accepted, discarded and requested again. The message model has finite fabric buffers.", "``residency`` model, ``hbm`` (one-entry fabric queue)"
   R2-3, "Results stay in slots after the response, and operands rewritten in HBM are read from stale slot copies.", serious, The response waits until destinations are written back and every slot copy is released., "``arith8`` (operands rewritten between commands), ``residency`` model"
   R2-4, A fill that follows an evict of the same handle can return old data., serious, "New input ``hbm_evict_done``, and the handle stays in its evicting state until it arrives.", "``slots``, ``residency`` model"
   R2-5, "Credits sent just after reset can be lost, and the starting counts are undefined.", serious, "Both counts start at zero, the macro sends its eight return credits from 16 cycles after its reset, and the cluster sends its issue credits after reset.", "``reset_core``, ``residency`` model"
   M-1, "A result's set tag waits behind another tag while a writer and then a reader of its handle are inserted. The late tag marks the reader ready on the freed slot, which holds the old version.", serious, A set tag is dropped when its handle no longer resides in the tag's slot., "``residency`` model, ``stale_tag``"
   M-2, "The full-slot deadlock is declared while a fill tag is still queued, and the tag then readies an entry whose other source was just given up.", serious, "A read handle is taken as a victim only with no slot free, no unread handle resident, no entry ready, no issue in flight and no tag queued.", "``residency`` model, ``early_victim``"
   M-3, "A grant is accepted while the block in flight has three reads left, and the new block's first read meets its last reads.", serious, "``issue_accept`` only while the block in flight has at most one read left.", "``pipeline`` model, ``stall``"
   M-4, "Evicts and results take the bank of the oldest ready entry one after another, each as the bank is released, and the entry starves.", moderate, "Fills, returns and evicts keep out of the banks of the oldest ready entry.", "``pipeline`` model, ``starved_entry``"
   R3-1, "A 32-block ADD under a credit hold fills the backlog to 47 entries and stops. No command keeps more than 47 operations waiting, so entries 47 to 63 are never written and the depth hides no more latency than 47 entries would.", moderate, "None within the 128-handle map. A writer that may enter past its destination's readers reaches 63 entries for ADD and SUB and 34 for MUL, and only renaming every write fills the backlog (specification, Core area). Listed as a miss.", "``arith32`` (STATUS bound), ``tb/backlog_peak.py``, run record w4"
   R3-2, "A credit hold keeps the last read's word of a block in its bank, so the bank stays busy. An evict claimed on that bank waits for the whole hold, a result that finds no slot waits to drain behind it, the return credits stop, and a cluster that gives no credit while its results are out hangs the slice.", serious, "The HBM request of an evict on such a bank waits until the word has left the capture registers, and a drain may go ahead of it. Fills and returns may still write the bank, since a write leaves the held word in place.", "``evict_hold``, ``pipeline`` model"
