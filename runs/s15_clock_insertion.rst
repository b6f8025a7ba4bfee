Clock insertion of the current layout, s15 and trials c11
=========================================================

The latest ``clk`` register of s13's final database, the layout of the
current RTL, reads 453.9 ps at SS in the flow's own report, against the
specification's 350 ps (:doc:`s13_rebuild`). s15 builds the current flow
again from an empty build folder at commit 155b5d6 (``make views``, the
stage inputs of s13 and s14), and its clock tree stage was traced with
``make clock-paths`` (``scripts/clock_paths.tcl``, commit of this record),
which breaks the latency of every ``clk`` register down by tap and prints
the clock path of the earliest, median and latest register. The figures
are placement estimates at SS, with the clock wires at M5's resistance.

Where the latency goes
----------------------

On the tree as built (``cts_tree.odb``, before the SRAM clocks, the port
register balancing and hold repair), the registers read 341.8 ps at the
earliest, 387.5 ps mean and 429.4 ps at the latest. The latest register is
one of bank 4's write data registers::

   register 21293 of 21293, u_datapath.g_bank[4].u_bank.u_memory.write_data[137]$_DFF_P_/CLK, 429.4 ps
     port clk
         25.3 ps  clk_spine0/A                 BUFx24_ASAP7_75t_SL    (  77.5,    4.3)
        122.6 ps  clk_spine1/A                 BUFx24_ASAP7_75t_SL    ( 119.9,  179.3)
        209.5 ps  clk_quarter_1/A              BUFx24_ASAP7_75t_SL    ( 207.5,  124.5)
        264.1 ps  clk_tap_4/A                  BUFx24_ASAP7_75t_SL    ( 207.5,   54.0)
        300.0 ps  clkbuf_1_0__f_clk_tap_4_out/A  BUFx12_ASAP7_75t_SL  ( 207.5,   31.9)
        352.9 ps  clkbuf_leaf_6_clk_tap_4_out/A  BUFx8_ASAP7_75t_SL   ( 156.0,   58.3)
        397.9 ps  u_datapath.g_bank\[4\].u_bank.u_write_gate.u_cell_leaf7/CLK  ICGx3_ASAP7_75t_SL  ( 152.3,   55.1)
        429.4 ps  u_datapath.g_bank\[4\].u_bank.u_memory.write_data\[137\]$_DFF_P_/CLK

Four causes add up to the miss:

- The clock pin stands at x 109.9 um, under the two inner bank columns, so
  the first trunk buffer is legalized 32 um west of it, in the channel, and
  the first stage is one 217 um wire over the banks to ``clk_spine1`` above
  them (97 ps).
- The trunk reaches its 16 taps at 243 to 270 ps. ``clk_spine1`` and each
  quarter buffer drive four branches of up to 142 um (87 ps for the stage
  from ``clk_spine1`` to ``clk_quarter_1``).
- The leaf trees add 100 to 165 ps below the taps. At the taps over the
  banks nearly every register is gated, and a gated register takes the
  clock gate's stage on top of the leaf tree: 35 to 45 ps later than an
  ungated register of the same tap.
- The SRAM clocks hang on twins of the trunk buffers, which load the
  trunk's long nets at their far ends. On the stage's saved database
  (``cts.odb``, after the SRAM clocks, the port register balancing and
  hold repair), the first three stages of the latest register's path read
  31.4, 106.5 and 88.4 ps (25.3, 97.3 and 86.9 ps on the tree as built),
  the taps' inputs 260 to 292 ps, and the registers 362.0 ps at the
  earliest, 405.7 ps mean and 445.4 ps at the latest (bank 4's
  ``write_data[13]``, on the same leaf gate).

The clock tree of the stage's database (``make images`` with
``IMAGE_STAGE=cts``, the GUI's clock tree view at SS) shows the trunk's
long first stages above the taps and the leaf trees below them. The view
orders branches by tree, not by place, and its scale was not matched to
the trace's figures.

.. image:: runs_s15_clock_tree.png
   :width: 500
   :alt: Clock tree of run s15's clock tree stage

.. csv-table:: Registers of each tap on the tree as built (ps at SS)
   :header: Tap, Registers, Earliest, Mean, Latest, "Gated, mean", "Ungated, mean"
   :widths: 12, 10, 10, 10, 10, 14, 14

   clk_tap_0, "1,341", 372.0, 388.6, 409.4, "1,341, 388.6", "0"
   clk_tap_1, "1,330", 353.2, 376.5, 388.6, "1,330, 376.5", "0"
   clk_tap_2, "1,338", 355.2, 367.5, 374.7, "1,338, 367.5", "0"
   clk_tap_3, "1,322", 346.8, 380.4, 399.5, "1,207, 383.5", "115, 348.9"
   clk_tap_4, "1,338", 345.4, 418.1, 429.4, "1,336, 418.3", "2, 345.5"
   clk_tap_5, "1,330", 341.8, 387.8, 412.4, "1,244, 390.9", "86, 343.3"
   clk_tap_6, "1,335", 358.5, 401.1, 409.9, "1,284, 402.7", "51, 360.7"
   clk_tap_7, "1,313", 365.8, 390.3, 398.4, "1,158, 393.4", "155, 367.6"
   clk_tap_8, "1,331", 380.0, 388.0, 394.0, "637, 390.3", "694, 386.0"
   clk_tap_9, "1,331", 374.6, 391.0, 397.3, "192, 385.4", "1,139, 391.9"
   clk_tap_10, "1,331", 369.8, 375.1, 379.8, "0", "1,331, 375.1"
   clk_tap_11, "1,330", 368.5, 373.3, 379.0, "0", "1,330, 373.3"
   clk_tap_12, "1,331", 354.8, 395.3, 404.9, "329, 391.4", "1,002, 396.6"
   clk_tap_13, "1,331", 382.6, 398.0, 402.6, "178, 392.8", "1,153, 398.9"
   clk_tap_14, "1,331", 367.0, 372.4, 376.5, "0", "1,331, 372.4"
   clk_tap_15, "1,330", 373.6, 396.0, 403.1, "206, 380.9", "1,124, 398.7"

s13's final database read 305.0, 378.4 and 453.9 ps after extraction,
against 362.0, 405.7 and 445.4 ps on this stage's database: the trunk's
wires run on M6 and M7 and extract faster than the estimate, while the
latest registers end about where the estimate puts them.

Trials
------

Five edits of ``clock.tcl`` were tried on s15's placement, each in a copy
outside the checkout and its own folder, and read with the same trace.
None lowers the latest register by the 80 to 105 ps that the cap needs.

.. csv-table:: Trials against the tree as built (ps at SS, placement estimates)
   :header: Trial, Edit, "Earliest, mean, latest"
   :widths: 8, 60, 30

   base, "the current ``clock.tcl``", "341.8, 387.5, 429.4"
   c11a, "each leaf clock gate moved up to the net that drives its leaf buffer", "325.8, 401.7, 521.6"
   c11b, "sink clusters of 30 within 60 um, buffers 100 um apart (20, 40 and 60)", "339.5, 386.3, 429.4"
   c11c, "trunk step of 110 um (200)", "341.8, 387.5, 429.4"
   c11d, "leaf gates of 24 registers within 40 um (12 within 30)", "341.3, 389.3, 431.9"
   c11e, "each SRAM twin behind a BUFx4 on the trunk net, read after the SRAM step and port balancing", "351.0, 393.0, 435.0 (the current script at the same point: 368.6, 412.4, 454.6)"

c11a loads the upper nets with the gates' wires, and the bank taps' gated
registers end up to 92 ps later. c11c changed the AXI spine only: the
spine's repeater count divides whole database units and drops the
remainder, so the core spine of 173 um keeps a single stage at any step
over 86.5 um, and the AXI spine gets one repeater fewer than its step
implies. c11e takes 19.6 ps
off every register, but the SRAMs then lead their launching registers by
-124 to 38 ps at FF against DR-7's 50 ps, since the script that moves a
short SRAM to an earlier twin finds the light buffer as its source; it is
not a mend as it stands.

Flow run
--------

s15 ran ``make views`` from an empty build folder on a machine with 15
cores at 2.0 GHz. Synthesis and placement gave s13's figures to the
cell (118,250 cells; 121,621 cells at -31.1 ps after placement), and
the clock tree stage gave them too (2,941 s; 128,370 cells, -162.3 ps at
SS, 4,532 hold buffers, the latest ``clk`` register at 445.4 ps)::

   synth done in 667 s
   place done in 936 s
   cts done in 2941 s
   [INFO RSZ-0032] Inserted 4532 hold buffers.
   cts: 128370 cells, 18944.3 um2 of cells
   worst slack max -162.25
   clk      slow      21293     362.0     405.7     445.4      83.4

Global routing (8,692 s) gave s13's and s14's figures to the cell too,
and detailed routing had started when this record was written::

   Total          9364576       3018640           32.23%             0 /  0 /  0
   worst slack max -105.73
   [INFO RSZ-0032] Inserted 651 hold buffers.
   global_route: 130498 cells, 19324.4 um2 of cells
   worst slack max -51.24
   tns max -1714.01
   worst hold slack at the fast corner -53.72549648870283

Not done
--------

Detailed routing and every later stage of s15 had not finished when the
session ended, so s15 gives no layout. The 350 ps cap is not met, and no edit here is in the flow. The trials
are placement estimates of the tree before hold repair, not routed or
extracted figures, and c11e's SRAM leads were not repaired. No sign-off
clocks check has run on a layout of the current RTL.
