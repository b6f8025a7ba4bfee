Interface
=========

The macro talks to four neighbours. The HBM fabric on the west edge fills slots
from HBM and takes evicted results back. The bootstrap cluster on the east edge
receives packed blocks and returns their results. The host sends commands and
reads their responses on the north edge, where it also reaches the registers
over AXI4-Lite. Clock, resets and scan enter on the south edge.

Every output comes straight from a register, except ``hbm_evict_data``, which
is selected from two registers by a third. Every input is registered at the
edge before use, except the ready inputs (``hbm_req_ready``,
``hbm_evict_ready``, ``cmd_rsp_ready``, ``s_axi_bready`` and ``s_axi_rready``).
Each of these reaches at most four registers within its cycle and never a clock
gate enable. All ports except the AXI4-Lite ports are in the ``clk`` domain. A
budget is the delay outside the macro, given as an input or output delay
against the mean clock arrival at the port registers (see :doc:`spec` for what
is left inside). In every valid/ready pair a transfer takes place in a cycle in
which both are high. A valid signal, once high, stays high with its data
unchanged until the transfer.

Ports
-----

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: Name, Dir, Width, Clock, Budget, Use
   :widths: 18 8 8 14 14 38

   ``clk``, in, 1, , , "Core clock, 1.0 ns"
   ``axi_clk``, in, 1, , , "``clk`` divided by two, rising edges aligned"
   ``rst_n``, in, 1, ``clk``, asynchronous, Core reset
   ``axi_rst_n``, in, 1, ``axi_clk``, asynchronous, AXI reset
   ``scan_en``, in, 1, , static, "0 in ``func`` mode, 1 in ``shift`` mode"
   ``scan_in``, in, 16, chain's own, shift mode, Chain inputs
   ``scan_out``, out, 16, chain's own, shift mode, Chain outputs

HBM fabric
~~~~~~~~~~

.. csv-table::
   :header: Name, Dir, Width, Clock, Budget, Use
   :widths: 22 8 8 10 10 42

   ``hbm_req_valid``, out, 1, ``clk``, 500 ps, Request valid
   ``hbm_req_ready``, in, 1, ``clk``, 500 ps, Request ready
   ``hbm_req_evict``, out, 1, ``clk``, 500 ps, "1 for an evict, 0 for a fill"
   ``hbm_req_handle``, out, 7, ``clk``, 500 ps, Handle
   ``hbm_fill_valid``, in, 1, ``clk``, 500 ps, Fill beat valid
   ``hbm_fill_ready``, out, 1, ``clk``, 500 ps, Fill beat ready
   ``hbm_fill_data``, in, 256, ``clk``, 500 ps, Fill beat
   ``hbm_evict_valid``, out, 1, ``clk``, 500 ps, Evict beat valid
   ``hbm_evict_ready``, in, 1, ``clk``, 500 ps, Evict beat ready
   ``hbm_evict_data``, out, 256, ``clk``, 500 ps, Evict beat
   ``hbm_evict_done``, in, 1, ``clk``, 500 ps, "Pulse, one evict has reached HBM"

Bootstrap issue and return
~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue ports take the north half of the east edge and the return ports the
south half.

.. csv-table::
   :header: Name, Dir, Width, Clock, Budget, Use
   :widths: 22 8 8 10 10 42

   ``bsi_valid``, out, 1, ``clk``, 400 ps, Issue beat valid
   ``bsi_first``, out, 1, ``clk``, 400 ps, Beat 0 of a block
   ``bsi_last``, out, 1, ``clk``, 400 ps, Beat 127 of a block
   ``bsi_data``, out, 256, ``clk``, 400 ps, Packed beat
   ``bsi_handle``, out, 7, ``clk``, 400 ps, Destination handle
   ``bsi_lut``, out, 64, ``clk``, 400 ps, Function table entry
   ``bsi_credit``, in, 1, ``clk``, 400 ps, "Pulse, one beat of issue credit"
   ``bsr_valid``, in, 1, ``clk``, 400 ps, Return beat valid
   ``bsr_last``, in, 1, ``clk``, 400 ps, Beat 127 of a result
   ``bsr_data``, in, 256, ``clk``, 400 ps, Result beat
   ``bsr_handle``, in, 7, ``clk``, 400 ps, Handle of the result
   ``bsr_credit``, out, 1, ``clk``, 400 ps, "Pulse, one free return FIFO entry"

Command
~~~~~~~

.. csv-table::
   :header: Name, Dir, Width, Clock, Budget, Use
   :widths: 22 8 8 10 10 42

   ``cmd_valid``, in, 1, ``clk``, 450 ps, Command valid
   ``cmd_ready``, out, 1, ``clk``, 450 ps, Command ready
   ``cmd_data``, in, 128, ``clk``, 450 ps, Command
   ``cmd_rsp_valid``, out, 1, ``clk``, 450 ps, Response valid
   ``cmd_rsp_ready``, in, 1, ``clk``, 450 ps, Response ready
   ``cmd_rsp_data``, out, 32, ``clk``, 450 ps, Response

AXI4-Lite
~~~~~~~~~

Every AXI port is in the ``axi_clk`` domain with a budget of 1.0 ns. The slave
has 12-bit byte addresses, 32-bit data and no protection signals.

.. csv-table::
   :header: Name, Dir, Width, Use
   :widths: 24 8 8 60

   "``s_axi_awvalid``, ``s_axi_awready``", "in, out", "1, 1", Write address handshake
   ``s_axi_awaddr``, in, 12, Write address
   "``s_axi_wvalid``, ``s_axi_wready``", "in, out", "1, 1", Write data handshake
   ``s_axi_wdata``, in, 32, Write data
   ``s_axi_wstrb``, in, 4, Byte strobes
   "``s_axi_bvalid``, ``s_axi_bready``", "out, in", "1, 1", Write response handshake
   ``s_axi_bresp``, out, 2, Write response
   "``s_axi_arvalid``, ``s_axi_arready``", "in, out", "1, 1", Read address handshake
   ``s_axi_araddr``, in, 12, Read address
   "``s_axi_rvalid``, ``s_axi_rready``", "out, in", "1, 1", Read data handshake
   ``s_axi_rdata``, out, 32, Read data
   ``s_axi_rresp``, out, 2, Read response

The register map and the responses are given in :doc:`registers`.

Protocols
---------

HBM requests and fills
~~~~~~~~~~~~~~~~~~~~~~

The macro sends one request per valid/ready transfer on ``hbm_req_*``. It holds
``hbm_req_valid``, ``hbm_req_evict`` and ``hbm_req_handle`` until the fabric
raises ``hbm_req_ready``, and sends at most one request every three cycles.
With ``hbm_req_evict`` low it asks for a fill of ``hbm_req_handle``. The fabric
returns the 128 beats of each fill on ``hbm_fill_*`` in request order, beat 0
first, without a last flag, so the macro counts the beats. Several fills may be
outstanding, and the fabric may leave gaps between beats.

The macro picks the slot for a fill when beat 0 arrives. ``hbm_fill_ready`` can
be low only while beat 0 waits for that choice, from the second cycle after beat
0 is taken. Without gaps from the fabric, beats 0 and 1 are taken and beat 2
waits. The wait is 2 cycles, or 4 when the partner query is needed (see
:doc:`spec`), and it grows while returns, block grants or victim choices go
first, to 9 cycles at most in the bench runs. The macro never waits for a slot
to become free. If no slot in a bank that no other stream owns is free, the
macro accepts and discards all 128 beats and requests the handle again later.
The fabric can therefore always drain a fill, and the request channel never
blocks on it.

Evicts
~~~~~~

With ``hbm_req_evict`` high the macro announces an evict of
``hbm_req_handle``. After the request is accepted it sends the handle's 128
beats on ``hbm_evict_*`` with valid/ready, beat 0 first, in the order of the
evict requests. At full rate one beat is sent every cycle in which
``hbm_evict_ready`` is high. A result drained into the evict stream sends its
beats as they arrive on the return port. The fabric may hold
``hbm_evict_ready`` low at any beat. ``hbm_evict_valid`` and ``hbm_evict_data``
then hold, and the next beat follows in the cycle after the transfer, without a
lost or repeated beat.

The fabric pulses ``hbm_evict_done`` once for each evict, in evict order, as soon
as a later fill of that handle will read the new data. Until that pulse the
macro keeps the handle in its evicting state and requests no fill of it.

Bootstrap issue
~~~~~~~~~~~~~~~

A packed block is 128 beats. ``bsi_first`` marks beat 0 and ``bsi_last`` beat
127, and ``bsi_handle`` (the destination) and ``bsi_lut`` (the entry of the
block's function) come with every beat. Blocks are never interleaved, but a
block may have gaps. At full rate one block leaves every 128 cycles.

Each ``bsi_credit`` pulse gives the macro one beat of credit. ``bsi_valid`` is
high only for a beat that has a credit, so the macro never sends more beats than
it has been given credits. When the credit runs out, every lane register and
source bank holds in the next cycle and the beat stream resumes at release
without a lost or repeated beat. The credit count is 10 bits wide, so the
cluster must keep at most 1,023 beats of credit outstanding.

Bootstrap return
~~~~~~~~~~~~~~~~

A result is 128 beats in order, with ``bsr_last`` on beat 127 and ``bsr_handle``
on every beat. Results are never interleaved, gaps are allowed, and results may
come back in any order relative to the blocks that produced them. Every result
answers one issued block of the same handle.

Each ``bsr_credit`` pulse announces one free entry of the return FIFO. The
cluster sends a beat only against a credit it holds. A result never waits for a
slot, because the macro drains it into the evict stream when no slot can take
it, so the return credits always come back.

Command and response
~~~~~~~~~~~~~~~~~~~~

The host sends one command per valid/ready transfer on ``cmd_*``, and the macro
answers each command with one response on ``cmd_rsp_*``. The encodings, the
error cases and the temporary handle budget are given in :doc:`commands`.
Commands run one at a time. A command runs from its acceptance until its
response is taken, and ``cmd_ready`` is low while a command runs and in core
reset.

The response is sent only after every destination handle has been written back
to HBM and acknowledged by ``hbm_evict_done``, and after every slot copy has
been released. When the host sees the response, HBM therefore holds the result,
and the macro keeps no copy of any handle. A command with an error issues no
block operation.

The operands of a command must be in HBM when it is sent, and the host must
not rewrite any handle that the running command reads or writes, nor any pool
handle, until the response arrives. A write to the pool registers waits until
the running command ends (see :doc:`registers`).

Start after reset
-----------------

Both credit counts are zero after a core reset, and ``bsr_credit`` is low while
the core is in reset. The bootstrap cluster resets from the same ``rst_n`` and
leaves reset within 16 cycles of the macro.

* The cluster gives its issue credits as ``bsi_credit`` pulses after its reset.
  Counting the ``clk`` cycle in which ``rst_n`` rises as the first, the macro
  counts every pulse from the third cycle on, when its synchronizer and port
  register are out of reset, and the cluster sends no pulse earlier.
* The macro sends eight ``bsr_credit`` pulses, one per cycle, the first in the
  20th cycle counted the same way. The cluster is out of reset by then and
  counts all of them.

``cmd_ready``, ``hbm_fill_ready`` and the AXI ready signals rise only after the
reset of their domain ends, and every valid output is low until then. A
neighbour may drive a valid request in the first cycle after the reset and hold
it until ready rises. The AXI slave accepts accesses to core registers (every
register except ``ID`` and ``STATUS``) only while the core is out of reset. The
minimum reset lengths and what each reset clears are given in :doc:`spec`.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or
resource. Where it says the order is free, the testbench must accept either
order.

.. csv-table::
   :header: Case, Outcome
   :widths: 38 62

   A return and a fill complete in one cycle., "They concern different handles. Both tags are sent, one per cycle, in a free order, so the second may wake its entries one cycle later."
   A fill or return and a grant want one bank., "They never claim it in one cycle. The select waits in any cycle in which a fill, return or evict may claim a bank, and nothing else is claimed in the cycle in which a grant is encoded. A fill or return that finds its bank taken uses a slot in another bank, or the fill is discarded and the return drained into the evict stream."
   A table write from AXI and the core's table read in one cycle., The read wins and the write lands one cycle later. A block whose table read is in that cycle uses the old entry.
   A new backlog entry and an issue read on the payload SRAM in one cycle., The read wins and the entry is written one cycle later.
   Two commands write one handle., "Commands run one at a time, so the writes land in command order. Within a command an operation waits until earlier writers and readers of its destination are done."
   A handle that a backlog entry reads is evicted., A clear tag makes the entry's source not ready. The handle is filled again and a set tag wakes the entry.
   A fill is due while an evict of the same handle waits for ``hbm_evict_done``., "The fill waits and is requested after the pulse, so it reads the new data."
   The host rewrites a handle in HBM between two commands., "No slot copy survives a command's response, so the next command reads the new value."
   A ``bsi_credit`` pulse arrives in the cycle a beat is sent., "Both count, and the credit count is unchanged."
   Two results arrive back to back., "The second result's slot is chosen while the first is written. Its first beat follows the first result's last beat without a gap when at least four beats of the first result wait in the return FIFO as it arrives and no fill or block grant delays the choice. Otherwise, as at the first two boundaries of a train or after a gap in the beats, it waits up to 6 cycles for its slot, unless it finds none that it can use. The return FIFO absorbs the wait."
   An AXI write and read of one register meet., The order is free. The read returns the old or the new value.
   The host writes the pool while a command runs., "The write is taken only when the command ends, so the running command uses the pool as it was when the command started."
   A pool write and a command's acceptance meet., "The order is free. The write lands before the command starts or waits until its response is taken. A write answered before the response is taken was in place when the command started."
