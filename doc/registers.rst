Host registers
==============

The host reaches Doradito-CPS through an AXI4-Lite slave on ``axi_clk``. It uses 12-bit byte
addresses and 32-bit data, answers every access with OKAY, and takes one write and one read at a
time. ID and STATUS live in the AXI domain. Every other register lives in the core domain, because
the command unit uses it, and is reached over a request and acknowledge handshake between the two
clocks. The slave is ``cps_axi_slave`` and the core registers are ``cps_axi_registers``, both inside
``cps_axi``.

Registers
---------

============  ===============  ======  ================================================================================
Address       Name             Access  Contents
============  ===============  ======  ================================================================================
0x000         ID               RO      0x0CB5_0001
0x004         STATUS           RO      [0] core in reset, [1] command busy, [14:8] backlog count
0x010         TABLE_INDEX      RW      [7:0] function table entry for the next TABLE_DATA_HI write
0x014         TABLE_DATA_LO    RW      bits 31:0 of the entry
0x018         TABLE_DATA_HI    WO      bits 63:32 of the entry, reads as 0
0x020         POOL_COUNT       RW      [6:0] number of temporary handles, 0 to 64
0x030         COMMANDS         RO      commands completed
0x034         BLOCKS           RO      [15:0] block operations sent to the bootstrap cluster, counted at its first beat
0x038         FILLS            RO      [15:0] fills completed
0x03C         EVICTS           RO      [15:0] evicts completed
0x040         CREDITS          RO      [9:0] bootstrap credits held
0x100 + 4k    POOL[k]          RW      [6:0] handle of temporary k, k = 0 to 63
============  ===============  ======  ================================================================================

Every register other than ID and STATUS is a core register. Unused bits read as 0. Core reset clears
TABLE_INDEX, TABLE_DATA_LO, POOL_COUNT and POOL. The counters belong to the units that count.
POOL_COUNT values above 64 are reserved.

Access rules
------------

The slave raises ``awready`` and ``wready`` together for one cycle once it has seen both
``awvalid`` and ``wvalid``, and ``arready`` for one cycle once it has seen ``arvalid``. It registers
every input before use, so the handshake comes at the earliest at the end of the third ``axi_clk``
cycle in which the valid is high.

* Write strobes apply per byte to TABLE_DATA_LO. A register of 7 or 8 bits is written when
  ``wstrb[0]`` is set.
* TABLE_DATA_HI ignores the strobes. A write stores {TABLE_DATA_HI, TABLE_DATA_LO} at TABLE_INDEX in
  the function table and then increments TABLE_INDEX, wrapping from 255 to 0. The write response
  comes after the table has taken the entry.
* To load the table, you write TABLE_INDEX once, then TABLE_DATA_LO and TABLE_DATA_HI for each entry.
* A write to POOL_COUNT or POOL[k] waits while a command runs (STATUS[1] set) and completes when
  it ends, because the command unit reads the pool throughout a command.
* Reads of unmapped or unaligned addresses return 0. Writes to them and to read-only registers
  are ignored. All of these are answered with OKAY.
* Core registers are reached one access at a time. When a read and a write both wait, the one of
  the other kind than the last served goes first. A read of a register that is sent before the
  response of a write to it can therefore return the old or the new value. Wait for ``bvalid``
  before you read back.

Without contention, a core register access takes 18 ``clk`` cycles from its address handshake to
its response handshake, and an ID or STATUS read takes 6.

Crossing between the clocks
---------------------------

``axi_clk`` is ``clk`` divided by two with aligned rising edges. The crossing uses no synchronizer.
Every crossing path starts at a register on one clock and ends at a register on the other, and is
timed as an ordinary single-cycle path of 1 ns from the launching edge to the next edge of the
capturing clock. No multicycle path or exception is needed.

=================================  ===========  ===================================================
Signal                             Direction    Use
=================================  ===========  ===================================================
``request``                        to core      level, an access is waiting
``request_write``                  to core      read or write, held with ``request``
``request_address``                to core      word address, held with ``request``
``request_data``                   to core      write data, held with ``request``
``request_strobe``                 to core      write strobes, held with ``request``
``axi_rst``                        to core      AXI reset, sampled on ``clk``
``taken``                          to AXI       level, the core has performed the access
``read_data``                      to AXI       valid while ``taken`` is set
``core_running``                   to AXI       low in core reset and the cycle after it
``status_busy``                    to AXI       registered copy for STATUS
``status_backlog``                 to AXI       registered copy for STATUS
=================================  ===========  ===================================================

The fields are held from the rise of ``request`` until the slave has seen ``taken``.

The handshake has four phases. The slave raises ``request`` with its fields on an ``axi_clk`` edge
and holds them for whole ``axi_clk`` cycles. The core samples them on every ``clk`` edge into plain
registers and, when it is idle, performs the access and sets ``taken``. A TABLE_DATA_HI write keeps
``taken`` set until ``table_write_ready`` has accepted the entry. The slave samples ``taken``, takes
the read data, and drops ``request``. The core clears ``taken`` once it sees ``request`` low and the
table write is done, and the slave answers the access when it sees ``taken`` clear. Because
``taken`` stays set until ``request`` falls, the core performs each request exactly once.

Two paths pass through logic. ``core_running`` enters the ready logic before it is sampled, and
``read_data`` passes a 2:1 select into the ``rdata`` register. Both have a few gates on a 1 ns path.

Resets
------

``rst_n`` and ``axi_rst_n`` each pass a two-flop ``cps_reset_sync`` and act synchronously, on the
clock of their own domain. A reset therefore acts only while its clock runs, so you must keep
``clk`` and ``axi_clk`` running through every reset.

Core reset alone
  STATUS[0] is set and ID and STATUS still answer. For a core register, ``awready``, ``wready`` and
  ``arready`` are high in an ``axi_clk`` cycle only if ``rst`` was low in the first ``clk`` cycle of
  the previous ``axi_clk`` cycle. An access to a core register sent during the reset waits at the
  port and stalls its channel until the reset ends, so poll STATUS[0] first. An access that was
  accepted but not taken by the core when the reset began is answered with OKAY and has no effect,
  and a read returns 0. An access taken just before the reset completes in the core and is then
  cleared by it. A TABLE_DATA_HI write in that position may or may not reach the table, and a read
  returns the register's value or 0.

AXI reset alone
  The slave drops its ready and valid signals, the accesses it holds and their responses. The core
  takes no request from the second ``clk`` edge after ``axi_rst`` rises until two edges after it
  falls. An access that the core has taken completes, including its table write and the increment of
  TABLE_INDEX. One it has not taken is lost with its response. The core registers keep their values.
  The slave samples the valids from the first cycle after the reset ends.

Both resets
  The core registers follow the core reset and the slave starts empty. After the AXI reset ends, ID
  and STATUS answer at once and core registers answer once the core reset has ended.

The interface needs ``rst`` high for at least 6 ``clk`` cycles, so that the slave sees the reset
and withdraws a waiting request before the core leaves reset. It needs ``axi_rst`` high for at least
one ``axi_clk`` cycle, which clears every register of the slave and is seen by the core. The minimum
lengths that the macro specifies at ``rst_n`` and ``axi_rst_n`` are longer than these.
