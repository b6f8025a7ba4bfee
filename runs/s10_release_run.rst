Release run, third attempt, s10
===============================

Run s10 is the whole run of the release clone (a fresh clone, ``build/``
linked to its own empty folder at the start, synthesis to global routes at
commit d854936 as run s7b, :doc:`s7_trunk_layers`). This record covers its
detailed routing and the first start of its sign-off pipeline. The clone was
moved to commit fe35e15 before ``make route``; that commit changed none of the
inputs of the stages up to global routing, so ``make`` kept them.

Detailed routing
----------------

``make route`` (fe35e15) routed s7b's global routes in 6,357 s, peak 24.3 GB,
with no instance moved by the routing attempts script::

   route_attempts: seed 1, 0 instances to move
   [INFO DRT-0199]   Number of violations = 0.

.. csv-table:: Router violations after each iteration
   :header: Iteration, 0, 1, 2, 3, 4, 5, 6, 7
   :widths: 12, 8, 8, 8, 8, 8, 8, 8, 8

   s10, "61,774", "19,541", "18,734", "3,086", "1,061", 386, 155, 0

This is the first detailed route of the release clone to end clean: the
earlier two (c10r, stopped at 163 violations in iteration 20, and s7a,
stopped in iteration 1) had the clock trunk arm on M4 across the dense patch
of the dependency engine (:doc:`s7_trunk_layers`). The repair stage's
extraction of this routed database reads setup -107.0 ps at SS and hold
-22.1 ps at FF (``repair.log``, before any repair).

Repair stage: congestion stop
-----------------------------

``make signoff`` then ran the extraction (132 s) and the repair stage, which
repaired setup on the extracted parasitics from -107.0 ps to +0.3 ps in its
own view (339 endpoints; 42 buffers, 192 cells resized, 152 of them by Vt,
4 buffers removed, 1 clone), inserted 532 hold buffers (1,602 endpoints, worst
-22.1 ps on a scan input), legalised 1,690 cells (none moved more than
16.3 um) and dropped the wires of 3,339 nets. Its incremental global route
then stopped::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: repair.tcl, 135 GRT-0116

s6's repair stage, on a trunk whose global routes were made with the trunk's
wide-wire rule on, had routed its changed nets without overflow. Since
commit d854936 the global routing stage routes the trunk without the rule and
keeps those guides, while the repair stage's incremental route ran with the
rule on. The stage wrote no database and no congestion report, so where the
overflow lay was not read. Commit 81bea8d takes the rule off around the
incremental global routes of the repair and ECO stages, as the global
routing stage does, writes a congestion report, and on overflow saves the
database as ``repair_congested.odb`` before it stops. ``make signoff`` was
started again at 81bea8d.

Repair stage: the cause of the stops
-----------------------------------

The second start (81bea8d, 3,375 s) repaired as the first, to the
same counts (-107.0 ps to +0.3 ps, 532 hold buffers, 1,690 cells legalised,
3,339 nets to route again), and stopped at the same place with the trunk's
rule off::

   Repair: 3339 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: repair.tcl, 140 incremental global routing left overflow: GRT-0116

So the wide-wire rule was not the cause. The router wrote no congestion
report in its incremental mode, although the file was named. The saved
``repair_congested.odb`` holds one changed clock net without a wire,
``u_datapath.g_bank[0].u_bank.u_memory.u_macro_delay5_out``, 1.6 um from
bank 0's fifth SRAM clock delay buffer to the SRAM's clock driver, left once
the repair had taken out the sixth and seventh delay buffers. This was the
first run in which the SRAM delay removal of commit 17ea370 took buffers out
(bank 0 led by less than 60 ps at FF). The net drives no register, so the
global router gives it the clock layer range, and ``route_layers.tcl`` sets
that range to M6-M7 for the trunk. A session that loaded the saved database
and marked the net changed did not repeat the overflow, since the router
then rerouted no net.

Commit 8bd05d1 gave changed clock nets the clock stage's range M4-M7 during
the incremental routes. The third start (2,285 s) stopped at the same line,
so that net was not the cause either. A copy of the stage with the same
inputs and ``-allow_congestion`` on the incremental route (4 threads, a
trial outside the pipeline) ended with the router's warning instead::

   Repair: 3339 nets to route again
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   worst slack max 0.31

Its congestion report was again not written. Read from the gcell grid of the
saved database, the overflow is two tracks, far from the trunk and from each
other::

   Edits: M2 gcell at 52.44 224.58 um, 1 over capacity
   Edits: M3 gcell at 214.32 156.18 um, 1 over capacity

The detailed router takes up a track or two over capacity in a gcell by a
detour into the next gcell, so stopping the pipeline on them was the fault.
Commit 8ee88e3 lets the incremental routes of the repair and ECO stages end
with overflow, counts the tracks over capacity in every gcell, lists them
and stops only above 10 tracks, saving ``repair_congested.odb`` or
``eco_congested.odb`` first. Read on the trial's database, the count passes
at the stage's limit and fails at a limit of 1::

   Edits: 2 tracks over capacity after the incremental global route (limit 1)
   limit 1: incremental global routing left 2 tracks over capacity, more than 1

The clock layer range change of 8bd05d1 is taken back in the same commit.
``make signoff`` was started a fourth time at 8ee88e3.

.. csv-table:: Starts of the repair stage on s10's routed database
   :header: Start, Commit, Change, Result
   :widths: 8, 10, 40, 30

   1, fe35e15, , "GRT-0116, 2,648 s"
   2, 81bea8d, trunk rule off for the incremental route, "GRT-0116, 3,375 s"
   3, 8bd05d1, changed clock nets on M4-M7, "GRT-0116, 2,285 s"
   trial, 8bd05d1 and ``-allow_congestion``, , "2 tracks over, 2,702 s"
   4, 8ee88e3, overflow allowed up to 10 tracks, "2 tracks over, passed, 2,321 s"

Repair, routing of the changed nets and timing ECO
--------------------------------------------------

The fourth start (extraction 143 s, repair 2,321 s) repaired as the first
three and took two of bank 0's SRAM clock delay buffers out, the first
routed database on which the delay removal of commit 17ea370 acted. Its
incremental route left the same two tracks over capacity::

   Repair: 2 SRAM clock delay buffers taken out
   Edits: 2 tracks over capacity after the incremental global route (limit 10)

The routing of the changed nets (seed 1, no instance moved) took the router
from 28,244 violations to 0 in 20 iterations, in 5,024 s at a peak of
26.8 GB. The two tracks of overflow left no violation.

.. csv-table:: Router violations after each iteration of the repair's routing
   :header: Iterations, Violations

   0 to 4, "28,244, 5,186, 4,009, 1,560, 649"
   5 to 9, "304, 176, 96, 33, 28"
   10 to 14, "25, 22, 22, 3, 3"
   15 to 19, "2, 2, 2, 2, 0"

The ECO stage (extraction 104 s) then timed the repaired database on its own
parasitics. No port register could move to a leaf net nearer the mean, so
89 early port registers were put behind 16 delay buffers (worst offset
-61.9 ps before). The threshold swaps met most of the failing paths, and
the size-up left 6 endpoints on the dependency engine's ``grant_q``::

   Vt swaps: 196 endpoints under 5 ps, worst -170.6 ps, 408 cells from R to L, SLVT share 7.5%
   Vt swaps: 18 endpoints under 5 ps, worst -63.4 ps, 8 cells from L to SL, SLVT share 7.6%
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO: 569 cells swapped to a lower threshold, then sized, worst setup slack -170.6 ps before and -11.9 ps after
   ECO: worst hold slack 1.3 ps before
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO: 86 nets to route again
   Edits: 0 tracks over capacity after the incremental global route (limit 10)

.. csv-table:: ECO stage on the repaired database, its own extracted view
   :header: Step, Change, Setup WNS at SS, Failing endpoints
   :widths: 30, 30, 20, 20

   Before, , -170.6 ps, "196 under +5 ps"
   Threshold swaps, "458 R to L, 111 L to SL (SLVT 7.6%)", -63.4 ps, "18 under +5 ps"
   Size-up, "18 up, 13 by Vt", -11.9 ps, "6 (TNS -24.8 ps)"
   Hold buffers, "9, worst hold slack +1.3 ps before and +10.1 ps after (resizer's table, margin 10 ps)", , 

The ECO stage's routing of its 86 changed nets, with the trunk held, went
from 15,707 violations in its first iteration to 0 in 17 iterations (46 min,
peak 32.2 GB; stage 4,972 s). Its first iteration reported shorts and
spacing on every layer from M2 to M7, far more than s8e's 15 for 9 nets.
The log shows why: track assignment took as many wires as the full route
of the routing stage, so the detailed router routed every net again from
its guides, not only the 86 whose wires the stage dropped (``eco.log`` and
``route.log``)::

   eco.log:   [INFO DRT-0184] Done with 895801 vertical wires in 9 frboxes and 727215 horizontal wires in 12 frboxes.
   route.log: [INFO DRT-0184] Done with 893522 vertical wires in 9 frboxes and 726592 horizontal wires in 12 frboxes.

The routing of the repair's changes does the same (895,583 vertical wires,
first count 28,244). The first counts are therefore those of a full route
from settled guides, and each of these stages costs a full detailed route
in time and memory. Keeping the wires of the unchanged nets through the
detailed router is the next step for both stages; it was not tried.

.. csv-table:: Router violations after each iteration of the ECO's routing
   :header: Iterations, Violations

   0 to 5, "15,707, 3,372, 2,562, 1,029, 461, 211"
   6 to 11, "115, 85, 84, 84, 47, 23"
   12 to 16, "8, 6, 6, 6, 0"

The swaps and the size-up ran in the functional case. The -170.6 ps was
read after the port register delays, and the stage did not print the slack
before them, so what the 89 delays cost on paths that those registers launch
was not read.

Final database
--------------

``make final`` (488 s, shift session 219 s) extracted the ECO stage's
database and timed it in both modes. It is the first final database of the
current RTL whose setup and hold are met at SS and FF in both modes on the
flow's report::

   func slow: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 15.5 ps
   func fast: setup WNS 175.2 ps, TNS 0.0 ps, hold WNS 9.5 ps
   shift slow: setup WNS 283.9 ps, TNS 0.0 ps, hold WNS 39.2 ps
   shift fast: setup WNS 372.2 ps, TNS 0.0 ps, hold WNS 12.2 ps
   clock    corner registers    min_ps   mean_ps    max_ps   skew_ps
   clk      slow      21285     297.4     362.8     400.1     102.7
   axi_clk  slow        190     330.0     337.7     343.2      13.2

.. csv-table:: Final databases, flow's report (extracted, 5% OCV)
   :header: Figure, s8e (s8 with the hold ECO), s10
   :widths: 40, 30, 30

   "Setup WNS at SS, func", -92.4 ps (TNS -2.55 ns), +1.3 ps (TNS 0)
   "Hold WNS at SS and FF, func", "+16.1 ps, +10.4 ps", "+15.5 ps, +9.5 ps"
   "Hold WNS at SS and FF, shift", "+31.1 ps, +10.4 ps", "+39.2 ps, +12.2 ps"
   "``clk`` at SS, earliest / mean / latest", "281.3 / 338.3 / 389.9 ps", "297.4 / 362.8 / 400.1 ps"
   "``axi_clk`` at SS, latest", 350.4 ps, 343.2 ps
   "SRAM clock lead at FF, least", "51.4 ps (payload SRAM)", "48.2 ps (bank 6), 48.9 ps (bank 4)"
   Cells with fillers, "1,144,587", "1,142,937"

The clock tree is the release clone's own (clock stage of run s7b), not
s8e's. Against s8e its earliest ``clk`` register is 16.1 ps later at SS, the
mean 24.5 ps and the latest 10.2 ps, which misses the 350 ps cap by
50.1 ps. Bank 0's SRAM now leads by 65.3 ps at FF once the repair took two
of its delay buffers out (2.5 ps on the global routes of run c10g), but
banks 4 and 6 lead by 48.9 and 48.2 ps, 1.1 and 1.8 ps short of DR-7's
50 ps. The repair only takes delay buffers out, and it took none at banks 4
and 6. Their leads on the routed database were not printed, so where they
fell short was not traced. The final stage's electrical reports
(``final_func_slow_electrical.rpt`` and the others, not printed to its log)
list 83 pins over their slew limit at SS and 26 at FF in each mode; sign-off's
electrical check on the same database reads the same counts (below).

.. image:: runs_s10_final.png
   :width: 300
   :alt: Final layout of run s10

The clock tree of the final database, from ``make images`` (GUI clock tree
view, SS), shows the leaves under two of the four quarter buffers (the left
of the view) as the latest, down to about 420 ps on the view's own scale,
while the others end between 380 and 400 ps. The view orders branches by
tree, not by place, and its delays were not matched to the report's. The
latest registers of s5 were traced to the two taps that stand 101 and 107 um
from their quarter buffer, so the next attempt on the cap is to balance
those quarters rather than the whole trunk.

.. image:: runs_s10_clock_tree.png
   :width: 500
   :alt: Clock tree of run s10's final database

The estimated congestion map of the same database is densest in the
upper middle and north-west of the die and down the two channels between
the bank columns. No router violation is left, so it shows no miss, but
those are the areas where a change of placement would be judged next.

.. image:: runs_s10_congestion.png
   :width: 300
   :alt: Estimated congestion of run s10's final database

Sign-off's lvs and slack checks on the final database, each run on its own
while the views were built::

   PASS  lvs          7 of 7 items passed, 305 s
   FAIL  slack        36 of 37 items passed, 2428 s
           fail pending/*: nothing fails under the pending row doradito_cps:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.001323 hold_slack_ns=0.009497

Every timing item of the slack check passes (setup +1.3 ps, hold +9.5 ps),
and the one failing item asks for the pending row to go, so the row is
removed on main. The release clone's own ``signoff run`` still carries the
row at 8ee88e3 and will fail the same item.

Hand-off views and sign-off
---------------------------

``make signoff`` went on with the GDS (31 s) and the hand-off views (four
timing sessions of 133 to 214 s), and every view read back::

   views: build/doradito_cps/views/doradito_cps_func.sdc at the slow corner: setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 15.5 ps
   views: build/doradito_cps/views/doradito_cps_func.sdc at the fast corner: setup WNS 175.2 ps, TNS 0.0 ps, hold WNS 9.5 ps
   PASS: abstract and all four timing models read, every pin on its edge and layer, every port timed against its clock, sampled ports within 2.0 ps of flat timing
   PASS: every pin of the abstract is a labelled pin shape of the stream, outlines agree
   views: PASS: every view read back

The sampled port arcs of the timing models are within 0.5 ps of flat timing
at both corners (``bsr_credit`` early at FF, -0.5 ps). These are the first
hand-off views of the current RTL that read back in full. ``signoff run``
then started. Its first groups passed (size, structure, bench, design,
coverage, equiv, crossings), and ``lock`` stood not applicable, since the
release clone has no locked limits beside it to compare. That run ended at the
session's close; the whole run below was made again from the start.

Whole sign-off run
------------------

Sign-off's electrical and clocks checks were first run on their own on the
final database (commit cc80746, with the clocks row of s6 still on the
pending list)::

   OPEN  electrical   7 of 13 items passed, 1832 s
           fail slew/func/SS: 83 pins over; worst place23661/A 0.4282 ns (at most 0.32), _166001_/B1 0.4264 ns (at most 0.32)
           fail slew/func/TT: 26 pins over; worst place23661/A 0.4312 ns (at most 0.32)
           fail slew/func/FF: 26 pins over; worst place23661/A 0.4404 ns (at most 0.32)
   OPEN  clocks       15 of 16 items passed, 8080 s
           fail port_skew/func/SS/clk: 0.053258 ns (at most 0.05), u_datapath.g_lane[0].u_lane.product_carry[20]$_DFF_P_/CLK at 0.3095, mean 0.3628; 1 of 1478 port registers over

(the shift mode's three slew items read the same counts). Before the clocks
check ended, its pending row was taken out for the whole run (commit
1cd2d44) on the reading of check_clock, whose port register set is
narrower (766 registers, -46.3/+36.1 ps at SS). That was wrong: one
register of lane 0 is 3.3 ps over. The row is back on the pending list with
s10's figure after the run. The register is the last of scan chain 13
(``scan_out[13]``), which neither check_clock's set nor the ECO stage's
(1,452 registers on the ``hbm_*``, ``bsi_*``, ``bsr_*`` and ``cmd_*`` ports)
held. check_clock now counts every register on a timing path from or to a
signal port, scan ports included. Run again on s10's final database at SS in
``func`` mode, it reads 1,478 ``clk`` port registers at -53.3/+36.1 ps and
101 ``axi_clk`` port registers at -7.7/+5.2 ps, the same sets and earliest
register as sign-off::

   clk port registers: earliest u_datapath.g_lane\[0\].u_lane.product_carry\[20\]$_DFF_P_ -53.3 ps, latest hbm_req_evict$_SDFFE_PP0P_ +36.1 ps from the mean
   FAIL  clk port skew (1478 regs)              -53.3/+36.1 ps      +-50 ps

``make signoff SIGNOFF_FLAGS=--record`` in the release clone at commit
1cd2d44, with the locked limits beside the clone, rebuilt nothing (every
stage's inputs unchanged since 8ee88e3), read the views back (PASS) and ran
the whole ``signoff run`` in 10,451 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  bench        14 of 14 items passed, 104 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     9 of 9 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  placement    4 of 4 items passed, 244 s
   PASS  gatesim      20 of 20 items passed, 1299 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  rtl          7 of 7 items passed, 1570 s
   OPEN  electrical   7 of 13 items passed, 2987 s
   PASS  parasitics   3 of 3 items passed, 2994 s
   PASS  slack        36 of 36 items passed, 3000 s
   PASS  corners      11 of 11 items passed, 3000 s
   PASS  grid         7 of 7 items passed, 3105 s
   PASS  drc          3 of 3 items passed, 3303 s
   PASS  lvs          7 of 7 items passed, 6493 s
   PASS  exceptions   3 of 3 items passed, 9052 s
   PASS  constrained  19 of 19 items passed, 9052 s
   FAIL  clocks       15 of 16 items passed, 9052 s
           fail port_skew/func/SS/clk: 0.053258 ns (at most 0.05), u_datapath.g_lane[0].u_lane.product_carry[20]$_DFF_P_/CLK at 0.3095, mean 0.3628; 1 of 1478 port registers over
   PASS  sdc          21 of 21 items passed, 9053 s
   PASS  power        4 of 4 items passed, 9202 s
   PASS  crossings    3 of 3 items passed, 9236 s
   PASS  ir           2 of 2 items passed, 9544 s
   PASS  macros       15 of 15 items passed, 9544 s
   PASS  routing      6 of 6 items passed, 10451 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_issue_cycles_per_block: 132 (at most 128)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL doradito_cps (not signed off): 25 passed; failed: clocks; open: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. csv-table:: Figures of s10's whole sign-off run (runs/signoff.csv and report.json)
   :header: Figure, Limit, s10
   :widths: 40, 20, 30

   Setup slack (all modes and corners), 0 ps, +1.3 ps
   Hold slack (all modes and corners), 0 ps, +9.5 ps
   Skew at the port registers of ``clk`` at SS, 50 ps, "53.3 ps (1 of 1,478 over)"
   Pins over the slew limit (SS / TT / FF), 0, 83 / 26 / 26
   "Static IR drop, VDD / VSS", 3%, "2.64% / 2.56%, worst at the payload SRAM (estimate)"
   Power on the workload at TT, , "136.2 mW, 82.7 mW of it the SRAMs (estimate)"
   Synthesized cells, "150,000", "118,346"
   Die area, "80,300 um2", "80,271.6 um2"
   Wire length, , "1,696,540 um"
   Issue interval (goal), 128 cycles, 132 cycles

The sign-off run took the figures into runs/signoff.csv (``--record``),
committed from this run.

The own checks ran after it in ``make signoff`` (which ended with status 2
after 11,940 s): the scan shift passed on all 16 chains (1,692 cycles, the
longest chain 1,436 flops), check_clock failed 8 items (``clk`` insertion
400.1 ps at the latest register and 362.8 ps mean at SS in both modes, and
the SRAM offsets of banks 4 and 6 at FF in both modes, 48.9 and 48.2 ps;
port skew -46.3/+36.1 ps at SS and -34.5/+33.0 ps at FF on its 766 port
registers), and the four-state simulation passed (400 cycles, no unknown
output). The target ran its own checks as one ``make own-checks``, which
stopped at the failing check_clock, so check_vt and check_outline did not
run inside it; run by hand on the same database right after, both passed
(SLVT 7.64% of 130,860 cells; outline 239.760 x 334.800 um, 133,615 of
133,740 nets routed, no pin above M7, straps on M8 and M9). The target now
runs the own checks with ``make -k``.

Release bars
------------

``signoff run signoff/doradito_cps.toml --release`` ran alone in the release
clone at commit decb921 (documents only since 1cd2d44) on the same final
database, in 11,025 s. Its first start, beside the whole run, was stopped by
the kernel for memory after 23 checks, and the second was stopped with the
session. The third ended::

   FAIL  electrical   7 of 13 items passed, 3238 s
   FAIL  clocks       15 of 16 items passed, 10328 s
   FAIL  goals        2 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 11025 s
   SIGNOFF FAIL doradito_cps (not signed off): 26 passed; failed: clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every item that fails is one the whole run held open or failed, with the
same figure (83 pins over the slew limit at SS, 53.3 ps of port skew, 132
cycles a block). The record check passes here (17 of 17), since the release
run compares runs/signoff.csv, committed from the whole run.

Review of the final database
----------------------------

Worst paths after the ECO stage. The flow's final reports list the twenty
worst endpoints of each path group at SS and FF in each mode; the ten worst
of each mode, corner and check are summarised below, with sign-off's slack
reports for TT (which list five per path group, so the TT rows give the
worst path and not ten).

.. csv-table:: Ten worst endpoints of s10's final database by mode, corner and check
   :header: Mode and corner, Check, Slack of the ten worst (ps), Where, Next
   :widths: 12, 8, 22, 34, 24

   "func, SS", setup, "1.3, 2.5, 4.3, 4.7, 4.8, 6.1, 6.1, 6.2, 6.8, 7.5", "the dependency engine's ``grant_q`` (4) and ``tag_slot_q``, the handle map's ``state_q`` (2), lane 0 and lane 3 ``product_sum`` (3)", "all within the ECO's 5 ps swap margin plus 2.5 ps: a wider margin, or size-up of the grant fan-out, before any RTL change"
   "func, SS", hold, "15.6 to 16.9", "bank 3's ``skid_word`` (9) and bank 5's (1), from the SRAM read data", "bank 3's SRAM leads by 83 ps at FF, the most of any bank; a delay on its clock towards 60 ps would give these back"
   "func, TT", setup, 136.0 (sign-off), "``hbm_evict_data[222]`` from ``u_hbm.show_next``, an output port budget", none
   "func, TT", hold, 17.8 (sign-off), "the return FIFO's ``capture_data`` scan input from lane 0", none
   "func, FF", setup, "175.2 to 206.9", "scan input into bank 5's ``write_data`` (2), ``hbm_evict_data`` output ports (8)", none
   "func, FF", hold, "9.5 to 12.2", "the return FIFO's ``capture_data`` scan inputs (3), HBM entry data (4), the return FIFO's entry data, a dependency age scan input, ``axi_reset_seen``", "within the hold repair's 10 ps margin; none"
   "shift, SS", setup, "283.9, 456.6, then 3,678.9 to 3,694.7", "the two reset inputs (0.5 ns budget), then AXI address inputs", none
   "shift, SS", hold, "39.2 to 40.0", scan inputs across the dependency engine and the AXI registers, none
   "shift, FF", setup, "372.2, 478.5, then 3,823.8 to 3,832.9", as at SS, none
   "shift, FF", hold, "12.2 to 14.5", "AXI register inputs (5), handle map scan inputs (3), return FIFO handle, pool handle scan input", none

Hold buffers after the tree. The resizer's counts in the stage logs
(``RSZ-0032``) and the instances named ``hold*`` in the final netlist::

   cts.log:          Inserted 3922 hold buffers.   (2,185 endpoints)
   route_global.log: Inserted 681 hold buffers.    (581 endpoints)
   repair.log:       Inserted 532 hold buffers.    (1,602 endpoints)
   eco.log:          Inserted 9 hold buffers.
   final netlist:    6,209 instances named hold*   (of 130,870 cells, 4.7%)

The four counts add to 5,144; the netlist holds 6,209 instances of that
name, so the counts printed by the resizer are not the number of cells it
inserts, and the netlist count is the figure. s1 had 7,133 hold buffers
after its tree and s5 6,258 in its clock stage. The clock stage's share fell
with the SRAM clock delays of run c10; where the other hold buffers of s10
sit was not broken down.

Electrical limits. The 83 pins over their slew limit at SS lie on 20 nets.
A trial on the final database (``repair_design`` on its own parasitics,
nothing written) listed them and met all 20 with 12 buffers, setup and hold
unchanged in its view::

   net net23663   driver place23663/Y  BUFx24_ASAP7_75t_SL  fanout 32  pin box half-perimeter  84.4 um
   net net25853   driver place25853/Y  BUFx5_ASAP7_75t_L   fanout  4  pin box half-perimeter 131.6 um
   net _008891_   driver u_sched.dependency.age_q[19][30]$_SDFF_PP0_/QN  SDFHx1_ASAP7_75t_L  fanout 4  pin box half-perimeter 62.9 um
   net net34528   driver wire34554/Y   BUFx16f_ASAP7_75t_R  fanout 13  pin box half-perimeter 156.0 um
       final |     +0.0% |       0 |      12 |            20 |         0

They are placement buffers over long spans and register outputs with three
to five loads over about 60 um, which the repair stage meets on the global
routes and detailed routing then lengthens. The ECO stage of s10 does no
slew repair.

SRAM clock lead. The clocks of banks 4 and 6 come from the spine's SRAM
twin with no delay buffer, and take 68 ps at FF from the twin's output to
the output of the bank's clock buffer (103.2 to 171.5 ps at bank 4; wire
and buffer not split); two (bank 4) and five (bank 6) address and write enable
registers sit within 5 ps of the earliest launcher. A trial on the final
database that put the registers launching into an SRAM less than 55 ps after
its clock behind a delay buffer on their leaf net (16 registers, 9 buffers)
gave these leads, with hold at FF from +9.5 to +3.5 ps before any hold
repair and setup unchanged::

   SRAM launchers: u_datapath.g_bank\[4\].u_bank.u_memory.u_macro leads by 48.9 ps at FF, 2 registers under 55 ps to delay
   SRAM launchers: u_datapath.g_bank\[6\].u_bank.u_memory.u_macro leads by 48.2 ps at FF, 9 registers under 55 ps to delay
   after: u_datapath.g_bank\[4\].u_bank.u_memory.u_macro leads by 62.2 ps at FF
   after: u_datapath.g_bank\[6\].u_bank.u_memory.u_macro leads by 55.9 ps at FF

The repair stage takes out SRAM delay buffers only, and banks 4 and 6 have
none, so it could not act. Both trials wrote nothing and are not part of
s10's figures.

Open
----

- The skew at the port registers, 53.3 ps against 50 ps at SS on lane 0's
  ``product_carry[20]``, the last register of scan chain 13, which the ECO
  stage's port register set (1,452 against sign-off's 1,478) left out. The
  stage on branch ``next`` counts the scan chains' ends (1,478 on ``clk``).
- 83 pins over the slew limit at SS; the ECO stage on branch ``next``
  repairs slew (in a trial on s10's repaired database: 93 nets, 78 buffers
  at a 10% margin), and its trial was stopped by the kernel for memory in
  its detailed routing while the whole run went on, so it has no final
  figure.
- The insertion delay of ``clk``, 400.1 ps at the latest register against
  350 ps, after three trunk designs, and the SRAM leads of banks 4 and 6 at
  FF (48.9 and 48.2 ps against 50 ps), which the same ECO stage on ``next``
  addresses (trial above).
- The ECO and repair stages' detailed routing reroutes every net from its
  guides, which costs a full route in time and memory.
- What the 89 port register delays cost on the paths that those registers
  launch, which the ECO stage does not print.
- The rule's take-off is written twice, in the global routing stage and in
  the repair and ECO stages (``duplicates`` finds the pair).
