First clock tree and global route, c1
=====================================

c1 took the placement of p2 (commit ca9ca6d) through the clock tree, hold
repair and global routing on a separate build, to find the clock and routing
problems before the RTL settled. Detailed routing was started and had not
finished when this record was written, so no GDS, DRC count or sign-off
figure comes from this run.

The tree splits each RTL clock gate into SLVT leaf gates near their
registers, builds SLVT BUFx4 to BUFx12 buffers from a BUFx16f at the clock
port, takes the SRAM clock pins off the tree and hangs each on an earlier tap,
and pads the AXI root to match the core tree at the 49 crossing registers.
The SDC is then read again with the tree built, and hold is repaired at FF
with a 10 ps margin.

.. csv-table::
   :header: Clock, Corner, Min (ps), Mean (ps), Max (ps), Skew (ps), Cap (ps)

   clk, SS, 339, 403, 533, 194, 350
   clk, FF, 241, 290, 418, 177, 350
   axi_clk, SS, 449, 451, 453, 4, 420
   axi_clk, FF, 316, 319, 321, 4, 420

Both caps are missed. The clock enters at the south centre of a die 324 um
tall, and the trunk wires, estimated on M5, cost about 110 ps per long run.
Repeaters every 80 um, larger buffers and a port buffer each moved the
latency by only 10 to 40 ps. Estimated with M7 resistance the same tree reads
311 ps mean and 426 ps max, so the next tree routes its trunk on M6 or M7 at
double width. Padding the AXI root to the core tree's mean carries the core
tree's excess into axi_clk.

The SRAM clock lead over the earliest launching register, which must be at
least 50 ps at FF::

   sram          lead_slow lead_fast hold_fast
   g_bank[0]        52.5     10.3     61.2
   g_bank[1]       121.5     77.4     91.2
   g_bank[2]       -15.8    -36.4      9.2
   g_bank[7]        88.3     44.2     75.0
   u_table         -19.9    -54.1     12.6
   payload         -7.1     -40.1      9.9

Only bank 1 meets the 50 ps at FF. Taps were chosen by their latency at the
buffer output, and the 85 to 190 um of wire from tap to macro eats the lead.
Hold repair covered the gap with buffers: 13,026 were added, most of them on
scan paths across the 177 to 194 ps of skew. The next tree measures the
lead at the macro pin and drives each SRAM from a buffer beside it fed from
two or three levels above the leaves of its registers.

.. csv-table::
   :header: Stage, Cells, Cell area (um2), Setup at SS, Hold at FF, Overflow

   placement (p2), "109,400", "15,647", "-105 ps, TNS -43.2 ns", n/a, n/a
   clock tree, "124,115", "16,998", "-228 ps, TNS -570 ns", +8.0 ps, n/a
   global route, "124,115", "16,998", "-593 ps, TNS -763 ns", -93 ps, 0

Global routing cleared its overflow within 14 of its 50 extra iterations,
with a peak of 41% on M3 and 1.74 m of wire. Setup fell apart at global
route because no setup repair ran after the tree (a pass made no progress in
ten minutes at this size) and repair_design was dropped at global route,
where it stalled in incremental routing. The worst path is an AO21x1 driving
681 ps of wire to bank 1 ``wd_in[4]``, a path that the registered SRAM
inputs of commit d781366 remove. The reset bound also read -319 ps, because
its input delay carried a reference pin whose tree latency the
``-ignore_clock_latency`` bound still counted; the reset ports now name
their clocks without a reference pin.

Not checked: detailed routing, DRC, antenna (ASAP7 has no rules), IR drop,
sign-off timing. FF timing through some RVT XOR, XNOR and HA cells is
suspect, since their arcs differ from SS (STA-1111).
