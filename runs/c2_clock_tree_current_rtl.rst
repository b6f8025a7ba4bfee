Clock tree on the current RTL, c2
=================================

c2 ran the committed clock stage (commit ee889d1) on the main build: the RTL
of p5 (commit ec71d17) placed again with the reset ports' new input delays.
It is the first run of ``flow/doradito_cps/clock.tcl`` end to end in its
committed form. Global routing was started after it; no figure of it is
recorded here.

.. csv-table::
   :header: Clock, Corner, Min (ps), Mean (ps), Max (ps), Skew (ps), Cap (ps)

   clk, SS, 328, 419, 553, 226, 350
   clk, FF, 242, 305, 421, 180, 350
   axi_clk, SS, 452, 464, 481, 29, 420
   axi_clk, FF, 338, 349, 368, 30, 420

The SRAM taps went the wrong way on this placement. Only the table SRAM leads
its registers by the required 50 ps at FF::

   sram          lead_slow lead_fast hold_fast
   g_bank[0]      -181.0   -190.0   -176.8
   g_bank[1]       -78.6   -102.4    -73.2
   g_bank[5]        15.6    -12.9     11.7
   g_bank[7]        34.9      7.4     10.4
   u_table          89.1     41.2     22.9
   payload          40.6     -3.4     29.6

Since p3, the bank address, write and enable registers sit beside their
macros, so the registers that launch into a bank are clocked from leaves
near the bank, and the earlier taps that the stage picks by latency at the
buffer output end up 85 to 190 ps behind them once the wire to the macro is
counted. Hold repair then cannot mend the SRAM input pins: 20,569 hold
buffers were inserted on 7,867 failing endpoints, and the fast corner still
misses hold by 177 ps at bank 0.

.. csv-table::
   :header: Figure, p5 placement, c2 clock tree

   Cells, "115,861", "138,464"
   Cell area (um2), n/a, "19,391"
   Setup at SS, "-32.1 ps, TNS -0.89 ns", "-120.1 ps, TNS -64.5 ns"
   Hold at FF, n/a, -176.8 ps
   Hold buffers, n/a, "20,569"

The clock stage has to be reworked before routing means anything: drive
each SRAM's clock pin from a buffer beside the macro, fed from a tree node
whose measured arrival at the macro pin leads the bank registers' leaves by
50 ps at FF, and route the trunk on M6 or M7 at double width to bring the
insertion delay under the caps. This run's global and detailed routing are
not a basis for any figure.
