Closure run on the fixed outline, s3
====================================

s3 took the RTL of commit de5a4ee (the frozen RTL with the slot policy of
run w1 and the constant registers of run r1 removed) through ``make`` at
eight threads, in the fixed outline of 239.760 x 334.800 um. The flow is
that of commit 847b8c4 up to the clock tree. The clock stage was new in four
ways: taps on equal register counts, the scan chains stitched again along
the clock leaves, the port registers balanced on the mean clock arrival, and
trunk buffers 200 um apart, with an SRAM still short of its lead moved to a
twin of the first spine buffer.

Stages
------

.. csv-table::
   :header: Stage, Time, Cells, Setup at SS, Hold at FF, Note
   :widths: 14, 10, 12, 18, 12, 34

   synthesis, 538 s, "118,356", , , 
   floorplan, 17 s, , , , "53.25% starting utilization in the fixed outline"
   placement, "1,001 s", "121,021", "-24.4 ps, TNS -0.89 ns", , "ideal clocks"
   clock tree, "2,047 s", "129,239", "-171.7 ps, TNS -17.6 ns", +6.0 ps, "5,922 hold buffers; placement parasitics"
   global route, , "129,239", "-113.2 ps, TNS -14.5 ns", , "before repair, 0 overflow"
   "repair, incremental route", , "129,327", "-29.5 ps, TNS -0.67 ns", +1.2 ps, "581 cells to SLVT, 89 hold buffers"
   detailed route, about 110 min, "129,327", , , "0 violations after 15 iterations; route stage 9,117 s in all"

Clock tree
----------

The geometric sixteenths of the earlier trunk left the taps over the banks
with a handful of registers and the northern taps with up to 2,700, so their
subtrees differed by a level. Each tap now stands at the centre of an equal
share of the registers, found by halving the registers across the longer
side four times (1,321 to 1,342 registers a tap at placement). At placement
estimates this moved the mean insertion from 422 to 413 ps and the latest
register from 451 to 445 ps, both measured on s3's placement with the same
tree builder settings. A larger sink cluster (30 in place of 20) changed
nothing.

On the global routes at SS, ``clk`` reads 266.0 ps at the earliest
register, 317.6 ps mean and 359.7 ps at the latest, 93.8 ps of skew.
Against run s2 (343 ps mean, 367 ps latest) the mean fell 26 ps and the
latest 7 ps, so the latest register is still 10 ps over the 350 ps cap before
extraction. ``axi_clk`` reads 306.8 ps mean against 420 ps. The latest
registers are bank 4's skid registers at the die's south edge (x 151 to
156 um, y 4 to 12 um), behind a leaf clock gate and three buffers below tap
0. The earliest are the control registers of banks 0 and 1 at the top of the
west channel, three buffers below tap 2 with no gate.

The trunk takes most of the insertion. On the global routes at SS the clock
reaches the tap outputs at 188 ps, and three leaf levels of about 20 ps each
follow:

.. code-block:: text

     1    8.16   54.18   22.69   22.69 ^ clk (in)
     2   37.13   33.82   32.29   54.99 ^ clk_spine0/Y (BUFx24_ASAP7_75t_SL)
     6   73.39   55.99   49.89  104.88 ^ clk_spine1/Y (BUFx24_ASAP7_75t_SL)
     4   50.51   42.00   45.32  150.20 ^ clk_quarter_0/Y (BUFx24_ASAP7_75t_SL)
     2    9.79   18.06   37.59  187.79 ^ clk_tap_2/Y (BUFx24_ASAP7_75t_SL)
     1    1.33   10.95   21.95  209.74 ^ clkbuf_regs_0_/Y (BUFx12_ASAP7_75t_SL)
     2    2.35   11.61   19.05  228.79 ^ clkbuf_0_clk_tap_2_out_regs/Y (BUFx12_ASAP7_75t_SL)
     7    4.39   13.15   20.10  248.89 ^ clkbuf_1_1__f_clk_tap_2_out_regs/Y (BUFx12_ASAP7_75t_SL)

Each BUFx24 stage of the trunk costs 32 to 50 ps, set by its load (the root
drives four branches, the SRAM twin and its own wire, 73 fF). The tree
builder also starts each tap's subtree with a buffer of one load. Removing
those 12 one-load buffers was tried on the tree of s4 and took the earliest
register 19 ps earlier and the mean 6 ps, but left the latest register where
it was, so it was not kept. Dropping the root stage, so that the spine's
first buffer beside the pin drives the four branch buffers over their long
wires, was tried on s3's placement and made the tree slower (mean 488 ps and
latest 542 ps at placement estimates, against 414 and 450). The latest
registers sit three buffers and a gate below tap 0, far from the tap's
centre at the die's south edge, so the next step for the cap is to place the
southern taps nearer their farthest registers and to split the root's load.

The routed clock nets of the final database and its tree drawn by latency
at SS from the extracted parasitics (``make images``). The viewer's scale
runs to about 470 ps, above the 437 ps of the table, and the table's figures
are the measured ones:

.. image:: runs_s3_clock.png
   :width: 240

.. image:: runs_s3_clock_tree.png
   :width: 480

Lifting the clock gates of late registers one level up the tree was tried on
s3's placement and made things worse: the latest register went from 462 to
510 ps at placement estimates, because the lifted gates loaded the longer
nets above them. It was not kept.

Every SRAM leads its launching registers by 63.2 to 86.1 ps at FF on the
global routes (bank 0 the least), against at least 50 ps. At placement
estimates bank 0 led by only 37 ps on the root twin, and moving it to a twin
of the first spine buffer, beside the clock pin, gave 69 ps.

Hold buffers
------------

Hold repair after the tree, with the scan enable free, inserted 5,922
buffers for 3,067 endpoints in the 34-minute clock stage, against 7,133
buffers for 4,076 endpoints in s2's 98-minute one. The chains were first
stitched in placement order, so consecutive flops were often on different
clock leaves. Stitched again after the tree, each chain runs through the
flops of one clock net before it moves to the next net along the same
serpentine, and only the steps between nets can see skew.

.. csv-table::
   :header: Hold buffers ending on, s2, s3
   :widths: 40, 15, 15

   scan input (SI) of a scan flop, "3,657", 485
   data input (D) of a scan flop, "1,397", "3,472"
   other cells, "2,079", "1,965"
   total, "7,133", "5,922"

The first step of the scan shift check (``scripts/scan_shift/chains.tcl``),
run on s3's clock-stage database against the clock stage's record, found all
16 chains wired as recorded (1,410 to 1,436 flops on ``clk`` and 189 on
``axi_clk``). The shift simulation itself was not run on it.

Of s3's buffers, 2,536 sit in chains fed by an input port or its port
buffer. An input's minimum delay of 0 is a hold check against the mean clock
arrival, so every register that captures an input and sits at or after the
mean needs delay. Balancing the port registers on the mean moved 293 early
registers later by a buffer each, which made this worse. The clock stage now
gives each port register a window, early for input capture (-40 to +10 ps)
and late for output launch (-10 to +40 ps), commit c56c447. Run s4 built
the tree with it on s3's placement: 181 registers moved (against 293), every
port register stayed within 41 ps of the mean at placement estimates, and
hold repair inserted 5,732 buffers for 3,125 endpoints, 2,283 of them on the
input ports. That is 190 fewer than s3, and the input ports still need
delay, since their registers sit near the mean. s4 was not routed.

Setup
-----

After the tree the worst setup paths ended at the return FIFO's clock gate
enables (-171.7 ps). The FIFO's capture register, a port register, had been
delayed by a buffer on its clock, and the gates' clock pins are one level
ahead of the registers. Repair on the global routes took them off the list.
After that repair the worst paths are:

.. code-block:: text

   u_sched.dependency.tag_handle_q[0]$_DFF_P_/D             1231.66  1261.16  -29.49 (VIOLATED)
   u_datapath.g_lane[7].u_lane.result[31]$_DFF_P_/D         1258.99  1284.87  -25.88 (VIOLATED)
   u_sched.dependency.grant_q[17]$_SDFF_PP0_/D              1255.05  1279.63  -24.58 (VIOLATED)
   u_sched.residency.state_q[141]$_SDFFE_PP0P_/D            1251.75  1273.85  -22.10 (VIOLATED)
   u_sched.dependency.payload_memory.u_macro/addr_in[5]     1089.67  1111.21  -21.54 (VIOLATED)

Detailed routing
----------------

The router ended clean. Its violation counts after each iteration were
61,085, 18,739, 18,275, 2,636, 873, 435, 225, 99, 76, 72, 46, 17, 11, 11 and 0.
The 46 left after the tenth iteration were end-of-line keep-outs (13), metal
spacing (10), shorts (18), end-of-line spacing (4) and one cut spacing, and
none was the rectangle-only fault on the clock trunk that stopped run s2:
the trunk rule of 0.16 um on M6 and M7 from the width table routes clean.

Extracted
---------

The routed database was extracted (``make repair``'s first step, 178 s) and
timed before repair, one session with both corners, each with its own SPEF:

.. csv-table::
   :header: Figure, Global routes, Extracted, Limit
   :widths: 40, 18, 18, 18

   "clk insertion at SS, earliest / mean / latest (ps)", "266 / 318 / 360", "310 / 368 / 422", latest at most 350
   "clk skew at SS (ps)", 94, 112,
   "axi_clk insertion at SS, mean / latest (ps)", "307 / 312", "367 / 373", latest at most 420
   "clk insertion at FF, mean / latest (ps)", "208 / 246", "262 / 310",
   "SRAM lead at FF, least (ps)", "63.2 (bank 0)", "67.8 (bank 0)", at least 50
   "setup WNS at SS (ps)", -29.5, -116.5, 0
   "setup TNS at SS (ns)", -0.67, -18.4, 0
   "hold WNS at FF (ps)", +1.2, -27.6, 0

Extraction adds about 50 ps to every register's insertion, and the latest
register is 72 ps over the 350 ps cap. The present trunk, two levels of four
branches below a spine to the die's centre, takes 188 ps to the taps on the
global routes before the leaves begin, so it cannot reach the cap with
margin after extraction. The AXI tree and the SRAM leads meet their limits.
The worst setup paths end at the oldest-ready select's grant registers
(-116.5 ps), a bank's chip enable (-91.3 ps) and the payload SRAM's address
(-72.3 ps), and the worst hold paths are shift paths into the bank skid and
capture registers at FF (-27.6 ps). 1,124 pins were over their slew limit at
SS before repair and none over its capacitance or fanout limit, the worst on
repeaters placed during placement (1.36 ns).

Repair on the routed database
-----------------------------

``make repair`` then read both SPEF files and repaired on the routed
database: ``repair_design`` buffered 343 nets over their slew limit (232
buffers, 13 resized cells), setup repair took the worst path from -116.5 to
-34.3 ps (TNS -18.4 to -1.1 ns) by 741 Vt swaps and 7 resizes, and hold repair
inserted 722 buffers for 690 endpoints, to +5.1 ps at FF, all in its own
estimate with the old wires of the changed nets. It then dropped the wires of
3,050 nets on new, resized or moved cells and routed again. The router's
first pass over the whole block left 25,878 violations, far more than the
changed nets alone suggest, and it ended clean after 15 iterations (25,878,
4,417, 3,203, 1,165, 582, 397, 269, 153, 108, 90, 73, 35, 18, 18, 0). The
stage took 5,506 s, most of it in the router, which reruns its passes over
every net at this size.

Final
-----

``make final`` wrote the database, netlist and DEF from the repaired routes,
extracted them and timed the ``func`` mode at both corners (543 s), then the
``shift`` mode from the same parasitics, and streamed the GDS (53 s). These
are the flow's own reports, with each corner's SPEF read with ``-corner``,
which agreed with sign-off in run s1:

.. csv-table::
   :header: Figure, Extracted before repair, Final
   :widths: 44, 22, 22

   "setup WNS at SS, func (ps)", -116.5, -34.5
   "setup TNS at SS, func (ns)", -18.4, -1.06
   "hold WNS at SS / FF, func (ps)", "-17.0 / -27.6", "-14.8 / -9.8"
   "setup WNS at SS / FF, shift (ps)", , "+276.3 / +367.4"
   "hold WNS at SS / FF, shift (ps)", , "+29.4 / -4.2"
   "clk insertion at SS, earliest / mean / latest (ps)", "310 / 368 / 422", "322 / 380 / 437"
   "axi_clk insertion at SS, mean / latest (ps)", "367 / 373", "361 / 367"
   "SRAM lead at FF, least (ps)", 67.8, 68.4
   "pins over a slew, capacitance or fanout limit, SS / FF", "1,124 / not read", "283 / 198"

The worst setup paths end at the residency state (-34.5 ps), the tag
register (-31.7 ps), bank 4's capture register (-31.3 ps) and the
oldest-ready select's grant registers. The worst hold paths end at the scan
inputs (SI) of bank registers (-9.8 ps at FF), which the ``func`` mode times
too, and at bank 3's capture registers (-6.3 ps). The repair's buffers and the new routes added 12 ps to the mean
insertion, so the latest register is 87 ps over the 350 ps cap. The next
repair round has to hold the clock nets' routes, and the trunk has to be
redesigned to meet the cap.

Sign-off on the final database
------------------------------

``signoff run signoff/doradito_cps.toml --only slack,clocks,electrical -j 2``
ran on the final database from the run's work tree (signoff 1.6d, 45 min for
these two). Its lines:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2699 s
           fail slew/func/SS: 283 pins over; worst place27922/A 0.9504 ns (at most 0.32), _125156_/A1 0.8297 ns (at most 0.32)
           fail slew/func/TT: 205 pins over
           fail slew/func/FF: 198 pins over
           (the same three in shift)
   OPEN  slack        33 of 36 items passed, 2701 s
           fail setup/func/SS: -0.034511 ns (at least 0), u_sched.residency.protect_y_q[4]$_DFFE_PP_/QN to u_sched.residency.state_q[141]$_SDFFE_PP0P_/D; 111 of 46427 endpoints miss, by 1.062 ns in all
           fail hold/func/FF: -0.009831 ns (at least 0), u_datapath.g_bank[3].u_bank.captured_word[115]$_DFF_P_/QN to u_datapath.g_bank[4].u_bank.address[5]$_DFFE_PP_/SI; 10 of 46425 endpoints miss, by 0.0487 ns in all
           fail hold/shift/FF: the same path

The flow's final report agrees with sign-off on setup at SS (-34.5 ps, TNS
1.06 ns) and on hold at FF (-9.8 ps). Every other slack item passes, output
hold included (-41 ps on ``bsi_data`` in s1). The clocks check had not ended
when this record was written.

The final layout, without the supply grid:

.. image:: runs_s3_final.png
   :width: 240

Congestion
----------

Global routing ended with 0 overflow. The estimated congestion of the
placement (runs_s3_congestion.png) shows two hot spots in the dependency
engine, west of centre above the banks, and the mouths of both crossbar
channels. The detailed router's leftover violations in run s2 lay in the
larger of the two hot spots (x 52 to 81 um, y 209 to 257 um).

.. image:: runs_s3_congestion.png
   :width: 240
