Clock trunk from the extracted tree, s5
=======================================

Run s3 missed the insertion cap of ``clk`` by 87 ps (437 ps at the latest
register at SS, extracted, against 350 ps). This record traces that figure
stage by stage, tries three changes of the clock stage on s3's placement
(trials c6 to c8), and then runs the best of them through the whole flow as
run s5, together with the slew and hold changes that s3's final reports asked
for.

Where s3's insertion delay went
-------------------------------

The latest registers of s3 are bank 4's write data registers. Their clock
path on the final database, extracted, at SS:

.. csv-table::
   :header: Stage, Cell, "Arrival at its output (ps)", "Wire to the next stage"
   :widths: 28, 22, 18, 32

   clk port to first spine buffer, BUFx2 driving cell of the SDC, "32.7 (at the buffer's input)", 32 um
   clk_spine0, BUFx24, 66.6, "217 um, 38.4 ps"
   clk_spine1 (root), BUFx24, 147.2, "86 um, 21.4 ps"
   clk_quarter_0, BUFx24, 205.6, "94 um, 39.8 ps"
   clk_tap_0, BUFx24, 281.0, 1.6 um
   tree builder's root buffer, BUFx12, 309.9, 10 um
   level 2, BUFx12, 344.7, 27 um
   level 4, BUFx12, 378.0, "94 um, 21.0 ps"
   leaf clock gate, ICGx3, 435.3, 8 um
   register clock pin, , 437.4,

Four causes stand out:

* The SDC drove ``clk`` and ``axi_clk`` from a BUFx2, like every other input,
  so the parent's last buffer was counted into the macro's insertion delay.
* Extraction ignores the trunk's wide-wire rule. The kit's extraction rules
  hold one width per layer, and both the flow's extraction and sign-off's give
  the 175 um M7 segment of ``clk_spine0_out`` 2,187.7 ohm, the minimum-width
  value of 12.5 ohm/um, although it is drawn 0.16 um wide. Global-route
  estimates take the width into account, which is why s3's trunk reached the
  taps at 188 ps on global routes and at 281 ps extracted.
* The quarter buffers stood at the weighted centres of their registers, so
  quarter 0 reached tap 0 over 94 um, and tap 0 stood 74 um from bank 4's
  clock gates.
* The tree builder put a root buffer beside every tap buffer, and a split
  buffer for the registers that hang directly on the tap, each a stage of
  about 30 ps that buys nothing.

Trials on s3's placement
------------------------

Each trial runs the clock stage on s3's placement. The figures are placement
estimates right after the tree is built, with the clock wires at M7's
resistance and capacitance (``set_wire_rc -clock -layer M7``), which is close
to what extraction gives the trunk. On s3's final database this estimate read
382.9 ps at the latest register against 437.4 ps extracted, so it reads about
55 ps low there and is used here only to compare trees.

.. csv-table::
   :header: Tree, Constraints, "Earliest (ps)", "Mean (ps)", "Latest (ps)"
   :widths: 46, 18, 12, 12, 12

   "s3 as built", BUFx2 on clk, 298.3, 348.1, 373.6
   "s3 as built", 60 ps transition on clk, 279.9, 329.7, 355.3
   "c6: taps and quarters at box centres, root at the centre of the quarters, tree builder's root buffers removed", BUFx2 on clk, 303.8, 363.2, 388.5
   "c7: as c6 with at most one spine segment, buffers within 10 um of a tap removed", 60 ps transition on clk, 287.3, 325.2, 369.1
   "c8: root at the core centre, taps and quarters at box centres, root and split buffers removed", 60 ps transition on clk, 266.3, 314.2, 337.8

Giving the clock ports a transition of 60 ps in place of the BUFx2 driving
cell takes 18 ps off every register, but sign-off does not allow it. The early
sign-off run on s5's placement failed its sdc check on ``clk`` and
``axi_clk``, first with the transition alone (no set_driving_cell) and then
with the SLVT flavour of the BUFx2 ("the specification has
BUFx2_ASAP7_75t_L"). The clock ports therefore keep the specification's port
driver, and its delay stays in the insertion delay.
c6 and c7 moved the root to the centre of the quarters' box, north of the core
centre, which cost a third spine buffer in c6 and a 236 um spine and a
156 um quarter branch in c7. Both were later than s3. c8 keeps the root at the
core centre and moves only the quarters and taps. It removes 28 top buffers
(16 roots and 12 split buffers), one stage from each branch, and gains 17.5 ps
at the latest register and 15.5 ps on the mean over s3 under the same
constraints. Its latest registers are now the HBM port registers at the west
edge, where a level-4 buffer of tap 1 reaches its clock gate over 81 um.

Changes in s5
-------------

* The clock stage of c8 (commit 37cfeb8).
* The clock stage of s5 ran with the clock ports at a 60 ps transition
  (commit 659378f). The later stages read the constraints with the BUFx2 on
  the clock ports again (commit 5851197), and every s5 figure below is
  measured with them. The tree's port windows and hold repair saw every clock
  arrival about 18 ps earlier, which moves the port budgets with them.
* Slew and capacitance were to be repaired with a 20% margin and the scan
  enable free (see the route stage below). s3 ended with 283 pins over
  their slew limit at SS after routing, the worst on placement repeaters of
  the bank write data (0.95 ns against 0.32 ns) and on the clock gates' test
  enables. The repair stage could not fix them: run on s3's final database
  with its SPEF, ``repair_design`` found 104 violations, inserted 2 buffers
  and left 276 pins over their limit, since it has no estimates for the nets
  it would build (EST-0027).
* The repair stage's hold margin rises from 5 to 15 ps (commit 659378f), since
  s3's repair estimated +5.1 ps at FF and the final extraction read -9.8 ps.
* The repair and final stages read the constraints again after the extracted
  parasitics, as sign-off does (commit 2a16293), so that the port budgets
  count from the register at the extracted mean arrival.

A broken bit in s3's clock stage
--------------------------------

Sign-off's power check on s3's final database could not give the workload's
activity, because the workload failed on the final netlist from the first
packed block::

   error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 3299:
   packed block 0 for handle 30 has phase ae8b5fa8, not a clean plaintext

The same check pointed at s3's earlier databases failed on the routed and the
clock-stage netlists and passed on the placed one (``BENCH PASS``,
``FIGURE issue_cycles_per_block 132``). Sign-off's equiv check on the
clock-stage netlist against the synthesized one then named the fault::

   fail registers: 8 of 21475 registers' next states differ from the synthesised netlist:
   u_datapath.g_bank[0].u_bank.u_memory.write_data[227], ...

Scan chain 1 ended on ``u_datapath.fill_data[227]``. Placement had put a
buffer on that flop's output that drove both the ``scan_out[1]`` port buffer
and the write data of all eight banks. The restitch after the tree traced the
chain back from its port and took the input of that shared buffer as the
chain's tail, so it moved the banks' bit 227 onto the new last flop. The
restitch now stops the tail at the first net that has other loads (commit
693f511), and s5 was started again from the floorplan with it. Every database
of s3 from the clock stage on, and the views of run v2, carry the fault.

The open on s3's trunk
----------------------

The read-back of run v2 stopped at an open on ``clk_quarter_2_out`` in s3's
final database. Its wire has 219 entries in the routed database and 258 in
the repaired one, while the other trunk nets kept theirs exactly, and the net's
five cells (``clk_quarter_2`` and taps 8 to 11) neither moved nor changed. So
the repair stage did not drop that wire itself. The detailed router rewrote
it while it routed the 3,050 changed nets, with zero violations reported, and
the rewritten wire has a gap on M6 between x 67.4 um and 77.7 um. The router
checks no connectivity that would show this. Until the cause is known, a
repaired database is judged by sign-off's routing check, which traces every
wire for opens, before any other figure is taken from it.

Clock stage of s5
-----------------

s5 ran from the floorplan with the constraints of commit 5851197 and the
restitch of commit 693f511 (make at 8 threads, placement 957 s, clock stage
2,312 s). The placement matches s3's cell for cell (121,021 cells). Figures
at placement estimates with the clock wires at M5's resistance, as the stage
reports them:

.. csv-table::
   :header: Figure, s3, s5
   :widths: 52, 24, 24

   "clk right after the tree: earliest / mean / latest (ps, SS)", 359.1 / 413.5 / 449.9, 352.6 / 401.9 / 434.0
   "clk at the end of the stage (ps, SS)", 370.7 / 424.5 / 461.9, 360.8 / 410.8 / 443.0
   "axi_clk at the end of the stage, latest (ps, SS)", 439.7, 420.8
   Hold buffers, "5,922", "6,258"
   "Worst hold at FF after repair (ps)", +6.0, +5.8
   "Worst setup at SS (ps)", "-171.7 (return FIFO gate enable)", "-124.6 (same endpoint)"
   Cells at the end of the stage, "129,239", "129,549"

The clock nets of s5's routed database (``make images IMAGE_STAGE=route``;
the clock stage's own picture showed no unrouted clock net and was
replaced), and the clock-stage tree by latency at placement estimates at SS
(``make images IMAGE_STAGE=cts``):

.. image:: runs_s5_clock.png
   :width: 320

.. image:: runs_s5_clock_tree.png
   :width: 640

Sign-off's equiv check on s5's clock-stage netlist against the synthesized
one passes (6 of 6 items, compared with ``scan_en`` at 0), so the restitch
fault of s3 is gone.

Route stage of s5
-----------------

The route stage was started three times.

#. With the slew repair on the global routes, inside the incremental routing
   (commit 659378f). Global routing took 40 minutes with 14 extra iterations
   and left no overflow, and setup read -86.4 ps at SS (TNS -10.75 ns) on the
   global routes before repair, against -113.2 ps (TNS -14.5 ns) in s3. The
   slew repair had not finished its first 1,000 nets after 20 minutes, and the
   stage was stopped.
#. With the same repair at placement estimates ahead of global routing
   (commit 691af3f). It found 47 nets over a limit with the margin and
   inserted 81 buffers, far fewer than the 283 pins that s3's extraction
   showed, so the estimates themselves are the gap and a margin does not
   close it. Global routing again left no overflow (2,051,543 um), setup read
   -88.2 ps before repair (TNS -11.07 ns), the repair resized 640 cells (630
   Vt swaps) on 494 failing endpoints and inserted 48 hold buffers, and then
   ``global_route -end_incremental`` crashed::

      Signal 11 received
       2# odb::dbBlockCallBackObj::removeOwner() in /usr/local/bin/openroad.bin
       3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

#. With s3's route stage unchanged (commit 080599d). This start was cut in
   global routing (extra iteration 8) when its session ended.
#. The same route stage again, from the clock-stage database. Global routing
   left no overflow, and the repair on the global routes took setup from
   -86.4 ps (TNS -10.75 ns) to -5.8 ps with 626 resized cells (620 Vt
   swaps) and 14 buffers. Detailed routing ended with 0 violations after 15
   iterations (61,051 after the first), and the stage took 11,969 s beside
   another run.

.. csv-table::
   :header: Figure on the routed database, s3, s5
   :widths: 52, 24, 24

   "Setup at SS on the global routes after repair (ps)", "-29.5 (TNS -0.67 ns)", "-22.3 (TNS -0.19 ns)"
   "Hold at FF on the global routes after repair (ps)", +1.2, +1.9
   "Setup at SS, extracted, before the repair stage (ps)", "-116.5 (TNS -18.4 ns)", "-97.9 (TNS -11.95 ns)"
   "Hold at FF, extracted, before the repair stage (ps)", -27.6, -18.9
   "clk at SS, extracted: earliest / mean / latest (ps)", "322.2 / 380.1 / 437.4 (final)", 287.2 / 344.5 / 395.4
   "clk at FF, extracted: earliest / mean / latest (ps)", "227.9 / 267.3 / 318.9 (final)", 211.2 / 249.2 / 289.7
   "axi_clk at SS, extracted, latest (ps)", "367.2 (final)", 345.0
   Detailed route violations, 0, 0

Sign-off's routing check passes on s5's routed database, so detailed routing
left no open (s3's open arose later, in the repair stage)::

   PASS  routing      6 of 6 items passed, 1675 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=1.7163e+06

The extracted figures of s5 are those of the routed database with the
extraction of the flow's extract stage, before the repair stage. The latest
register moved 42 ps earlier than on s3's final database, and stays 45 ps
over the cap. Its clock path, extracted, at SS:

.. csv-table::
   :header: Stage, Cell, "Arrival at its output (ps)", "Wire to the next stage"
   :widths: 28, 22, 18, 32

   clk port to first spine buffer, BUFx2 driving cell of the SDC, "19.7 (at the buffer's input)",
   clk_spine0, BUFx24, 49.2, "217 um, 39.1 ps"
   clk_spine1 (root), BUFx24, 130.1, "103 um, 25.7 ps"
   clk_quarter_0, BUFx24, 193.2, "107 um, 45.3 ps"
   clk_tap_3, BUFx24, 277.7, 19 um
   level 1, BUFx12, 310.2, 15 um
   leaf buffer, BUFx8, 350.1, 10 um
   leaf clock gate, ICGx3, 391.2, 14 um
   register clock pin (bank 4 capture word), , 395.4,

Quarter buffer 0 stands at the centre of its four taps' box, but that box
is tall: taps 2 and 3 lie 101 and 107 um from it, and their outputs switch at
279.3 and 277.7 ps against 227 to 252 ps at the other 14 taps. Their
registers set the latest figure (395.4 ps for both). Below the other 14
taps no register is later than 362.2 ps (tap 6), so the next tree should
shorten the wires from quarter 0 to taps 2 and 3, and about 12 ps must
still come off every subtree or the trunk.

Sign-off's power check on s5's clock-stage database ran the workload on its
netlist to a pass (``FIGURE issue_cycles_per_block 132``, BENCH PASS), where
s3's clock-stage netlist failed from the first packed block. The check then
stopped, since it needs routed nets::

   ERROR power        0 of 1 items passed, 594 s
           error run: extraction found no routed net

The scan shift simulation (``make scan-shift``) passed on all 16 chains of
s5's clock-stage netlist.

Slew after routing
------------------

The 283 pins over the 320 ps slew limit on s3's final database lie at the
ends of long nets that detailed routing took around the central bank
columns, where the tracks over the macros are full (runs_s3_congestion.png).
Two examples from s3's final DEF:

.. csv-table::
   :header: Net, Driver, "Pin-to-pin box (um)", "Routed length (um)", Slew at the far pin (SS)
   :widths: 14, 22, 18, 18, 28

   net24925, "BUFx3 at (72.9, 91.8)", 113, "292 (115 on M3)", "597 ps, captured_word[199] of bank 2"
   net32251, "BUFx3 at (137.5, 181.7)", 116, "297 (123 on M3)", "630 ps, _112301_/A"

net24925 leaves its driver westwards to x = 22 um, climbs the west strip on
M3 and M7 and returns eastwards above the banks' north edge.

The repair stage found these nets on the extracted parasitics (343 nets),
but every buffer it inserted left new nets with no parasitics::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 343 slew violations.
   [INFO RSZ-0038] Inserted 232 buffers in 343 nets.

so it judged them mended while the new nets took the same detours. On s3's
routed database, global routes started again for the repair see the same
nets: 673 pins over the limit on the global routes against 1,139 on the
extracted parasitics, 629 of them in common, and the worst pins agree
within 15% (place27967/A 1,316 against 1,360 ps, place27922/A 1,006
against 972 ps). The pins that only extraction flags are mild (median 337
ps, worst 427 ps).

The repair stage now repairs slew on the global routes (commit b5ac748).
``repair_design`` there stops at the first net whose global route misses a
pin::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_142930_/Y' and net '_089330_' at grid (155895, 255645): found route to 1 pins, expected 2

so the nets still over a limit after it are repaired one net at a time, and
the nets that extraction flags get a 20% slew margin. On s3's routed
database this took the nets over the limit on the global routes from 230 to
0, and to 0 again after the changed nets were routed globally (580 s). The
143 nets whose global routes miss pins after the restart are mostly scan
enable branches (864 of the first 1,000 warnings name an SE pin).

Repair stage of s5
------------------

The repair stage ran for 2 h 47 min and stopped in detailed routing, so s5
has no repaired or final database::

   Repair: 286 nets over their slew limit in the extracted parasitics
   Repair: repair_design stopped at RSZ-0074
   Repair: 0 nets over their slew limit on the global routes
   [INFO RSZ-0094] Found 742 endpoints with setup violations.
   [INFO RSZ-0051] Resized 808 instances: 2 up, 0 up match, 0 down, 806 VT
   [INFO RSZ-0046] Found 1686 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 633 hold buffers.
   Repair: 9584 nets to route again
   [INFO DRT-0199]   Number of violations = 74262.
   [INFO DRT-0199]   Number of violations = 12796.
   [ERROR DRT-1231] Pin u_datapath.g_bank\[1\].u_bank.captured_word\[65\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin pool_handles\[19\]$_SDFFE_PP0P_/SE does not have access point

The slew repair on the global routes did its part (286 nets over the limit
after extraction, none on the global routes after it), but the stage then
had 9,584 nets to route again against s3's 3,050: the new buffers, 633 hold
buffers (15 ps margin, 1,686 failing endpoints against s3's 690) and the
cells that detailed placement moved to make room for them (6,230 um in all,
up to 34.9 um for one cell). Detailed routing started with 74,262
violations against s3's 25,878, and in its third iteration found two pins
with no access point. Pin access had completed without a warning, and the
two cells, a bank capture register and a pool register, are not among the
new ones. The stage kept no database ahead of detailed routing, so the
cause could not be traced; it now writes ``repair_global.odb`` there
(commit ddd7f53). Whether the slew repair holds after extraction is
therefore still unknown.

Trial c9: Manhattan centres
---------------------------

The taps and quarter buffers stood at the centres of their loads' boxes,
which is the point nearest the farthest load only for diagonal distances.
For Manhattan wires that point is the box centre in coordinates turned by 45
degrees. Tree only, on s5's placement, with M7 clock wires at placement
estimates, both trees built by the same script:

.. csv-table::
   :header: "clk at SS (ps)", Box centres, Manhattan centres
   :widths: 40, 20, 20

   Earliest register, 284.6, 278.3
   Mean, 332.6, 326.1
   Latest register, 356.1, 350.9
   "Latest register at FF", 256.6, 249.7

The change gains 5 to 7 ps and is in the clock stage from commit 894c30d.
The release run's clock stage (commit 2a2831b, on the same placement as s5)
ran with it. At the stage's own placement estimates (M5 clock wires):

.. csv-table::
   :header: Figure, s5, "Release run, clock stage"
   :widths: 52, 24, 24

   "clk right after the tree: earliest / mean / latest (ps, SS)", 352.6 / 401.9 / 434.0, 338.1 / 390.7 / 426.1
   "clk at the end of the stage (ps, SS)", 360.8 / 410.8 / 443.0, 354.4 / 406.3 / 441.6
   Hold buffers, "6,258", "5,529"
   "Worst hold at FF after repair (ps)", +5.8, +1.4
   "Worst setup at SS (ps)", -124.6, -116.8
   Cells at the end of the stage, "129,549", "128,811"

It has not been routed.

Not done
--------

* A release run from a fresh clone of commit 83e6eb0, with an empty build
  folder, ran synthesis, the floorplan, the grid, placement and the clock
  stage (the same netlist, placement figures and clock report as s5). Its
  route stage was not started, since its detailed routing would have run
  beside s5's repair stage and two detailed routes do not fit in memory.
* The slew repair on the global routes of the repair stage has been tried on
  s3's routed database up to the global routes only. Whether the detailed
  routes of its new nets stay under the limit after extraction is shown
  only by s5's final database. Inside the route stage, ahead of detailed
  routing, the same ``repair_design`` stalled (first start above) for a
  cause that was not found.
* check_clock reads 30.0 ps less than the flow's final report at SS in the
  functional mode on s3's final database (407.4 against 437.4 ps at the
  latest register, 350.1 against 380.1 ps on the mean), and the same as the
  report in shift mode and at FF. Freeing the scan enable, as check_clock
  does, leaves the report's figure for that register at 437.1 ps, so that is
  not the cause, which was not found.
