Layout of the evict hold mend built again from synthesis, s13
=============================================================

s13 builds the layout of run s12 (:doc:`s12_dependency_density`) again
from an empty build folder, since s12's build folder was lost with its
machine before its ECO stage. Every flow input is s12's: the RTL of
b2ce241, the floorplan of 5e36835 with the dependency engine held to 65%,
and the scripts of commit 875aac1. ``make views`` ran on eight threads,
with the detailed router's stages on fourteen.

Synthesis to clock tree
-----------------------

Synthesis, placement and the clock tree gave s12's figures to the cell and
to the picosecond, on a machine that took 14% longer for placement::

   synth done in 422 s
      118250  3.9E+04 cells
   place done in 648 s
   place: 121621 cells, 18049.3 um2 of cells
   worst slack max -31.11
   cts done in 1791 s
   cts: 128370 cells, 18944.3 um2 of cells
   worst slack max -162.25
   [INFO RSZ-0032] Inserted 4532 hold buffers.
   worst hold slack at the fast corner -0.4497513490727686

Global routing
--------------

Global routing is where s13 parts from s12. The same database went in
(128,370 cells), and the global router used 1,476 more units of routing
resource (3,018,640 against 3,017,164, 32.23% of the total, no overflow on
any layer). The slack before the stage's repair read -105.7 ps where s12's
read -117.7 ps, and the repair then took another course, with 651 hold
buffers where s12's took 207. The stage took 6,227 s (s12 4,998 s)::

   Total          9364576       3018640           32.23%             0 /  0 /  0
   global_route_before_repair: 128370 cells, 18944.3 um2 of cells
   worst slack max -105.73
   [INFO RSZ-0038] Inserted 1454 buffers in 766 nets.
       final |       0 |     636 |       23 |      0 |     0 |    +0.0% |  -21.125 |   -74998.4 |     -476.6 |     85 | u_sched.dependency.grant_q\[49\]$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 651 hold buffers.
   global_route: 130498 cells, 19324.4 um2 of cells
   worst slack max -51.24
   tns max -1714.01
   worst hold slack at the fast corner -53.72549648870283
   Global route: 50.2 um of trunk guides below M6 beyond one routing cell

.. csv-table::
   :header: Figure, s12 global routes, s13 global routes
   :widths: 40, 30, 30

   Routing resource used, "3,017,164 (32.22%)", "3,018,640 (32.23%)"
   "Setup WNS at SS before and after the stage's repair", "-117.7 ps, -49.4 ps (TNS -1.65 ns)", "-105.7 ps, -51.2 ps (TNS -1.71 ns)"
   Hold WNS at FF after the repair, -34.8 ps, -53.7 ps
   Hold buffers of the stage, 207, 651
   Cells, "130,049 (19,288.6 um2)", "130,498 (19,324.4 um2)"
   "``clk`` latest register at SS, skew", "440.6 ps, 120.4 ps", "466.5 ps, 154.4 ps"
   "SRAM clock lead at FF, least", "41.9 ps (bank 0)", "36.0 ps (bank 0)"
   Trunk guides below M6, 59.9 um, 50.2 um

Why the global router's result differs on the same database, thread
count and scripts was not traced; the two machines are of one kind but not
one host. Every figure from here on is s13's own, not a repeat of s12's.

The latest ``clk`` register on the global routes (466.5 ps at SS) is
26 ps later than s12's and 21 ps later than the tree stage's estimate of
445.4 ps; bank 0's SRAM clock arrives at 346.0 ps at SS, over 100 ps after
the other banks' (216 to 229 ps), so its lead at FF is the least (36.0 ps).

Detailed routing
----------------

Detailed routing took 3,739 s on 14 threads, peak 25.6 GB, and ended with
no violation after 17 iterations, as s12's did::

   [INFO DRT-0267] cpu time = 09:09:29, elapsed time = 00:56:31, memory = 20112.02 (MB), peak = 25568.06 (MB)
   route: 1142185 cells, 48102.3 um2 of cells
   Stage route written to build/doradito_cps/route.odb after 3678 s

.. csv-table:: Router violations after each iteration
   :header: Iterations, s12, s13

   0 to 4, "62,359, 15,880, 15,519, 2,195, 615", "63,304, 15,983, 16,030, 2,424, 1,024"
   5 to 9, "328, 237, 151, 87, 33", "632, 347, 259, 212, 70"
   10 to 16, "5, 5, 1, 1, 1, 1, 0", "17, 6, 6, 2, 2, 2, 0"

The 17 violations after iteration 10 (``route_drc.rpt-10.rpt``) lie in two
places: around x 92 um, y 249 to 269 um, east of the blockage's box, where
s12's lay too (M3 spacing to the ``VSS`` and ``VDD`` via stacks under the M5
straps at x 91.9 and 92.1 um, and a short on M5), and around x 130 to
136 um, y 248 to 257 um (M1 and M3 spacing, an M4 short, end-of-line
rules). The router cleared them by iteration 16.

The routed layout without the supply grid (``make images`` with
``IMAGE_STAGE=route``, scaled to 350 pixels wide):

.. image:: runs_s13_route.png
   :width: 240
   :alt: Routed layout of run s13

Repair stage
------------

The repair stage (extraction 129 s, repair 4,042 s) met more of setup than
s12's and buffered more hold misses::

   repair_before: 1142185 cells, 48102.3 um2 of cells
   worst slack max -135.32
   tns max -13960.56
   worst hold slack at the fast corner -53.09408489649989
   Repair: 5 SRAM clock delay buffers taken out
       final |       0 |     324 |      147 |      1 |    32 |    +0.0% |  -19.212 |   -76724.6 |      -64.6 |      5 | u_sched.residency.slot_used_q\[0\]$_SDFFE_PP0P_/D
   [INFO RSZ-0046] Found 3388 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 950 hold buffers.
   Repair: 9615 nets to route again
   Edits: 2 tracks over capacity after the incremental global route (limit 10)
   repair_global: 135378 cells, 19687.4 um2 of cells
   worst slack max -19.21
   tns max -64.63

.. csv-table::
   :header: Figure, s12's repair stage, s13's repair stage
   :widths: 40, 30, 30

   "Setup at SS before and after", "-108.1 ps, -30.9 ps (17 endpoints, TNS -0.21 ns)", "-135.3 ps, -19.2 ps (5 endpoints, TNS -0.06 ns)"
   "Hold at FF before the stage", "-38.1 ps (3,059 endpoints)", "-53.1 ps (3,388 endpoints)"
   "New cells (instance names against the routed database)", "3,627 (3,518 hold buffers)", "4,885 (4,719 hold buffers, 147 rebuffers, 17 wire and 1 slew buffers, 1 clone)"
   SRAM clock delay buffers taken out, "3", "5 (3 of bank 0's, 2 of bank 2's)"
   Nets to route again, "7,309", "9,615"
   "New cells in x 40 to 100 um, y 220 to 300 um", 110, 122

The new cells were counted by comparing instance names of ``route.odb``
and ``repair_global.odb`` in a session outside the flow. The resizer's
own line counts 950 hold buffers where 4,719 new cells carry its ``hold``
prefix, as in s12 (761 against 3,518); the count by name is the one
used here. The worst setup endpoints are again the handle map's slot
flags (``u_sched.residency.slot_used_q[0]``, -19.2 ps). The repair took
bank 0's and bank 2's SRAMs, whose clocks the global routes delayed most
(346.0 and 314.9 ps at SS against 216 to 229 ps for the other banks),
down to fewer delay buffers, since their lead at FF had fallen to 33.1 and
45.5 ps. The extracted parasitics had 36 nets over the slew limit;
repair_design stopped at RSZ-0074, and the stage then read none over on
the global routes. The ECO stage repairs slew again on its own extraction.

Routing of the repair's changes
-------------------------------

The routing of the repair's changes (every net but the held trunk, from
the repair's guides) took 4,188 s on 14 threads, peak 26.0 GB, and ended
with no violation after 22 iterations (s12: 14)::

   [INFO DRT-0267] cpu time = 10:10:25, elapsed time = 01:03:42, memory = 21439.87 (MB), peak = 26007.38 (MB)
   repair: 1134826 cells, 48102.3 um2 of cells
   Stage repair written to build/doradito_cps/repair.odb after 4125 s

.. csv-table:: Router violations after each iteration
   :header: Iterations, s12, s13

   0 to 4, "73,195, 8,344, 5,329, 1,169, 475", "76,672, 8,551, 5,784, 1,545, 528"
   5 to 9, "243, 149, 114, 112, 75", "268, 117, 62, 65, 65"
   10 to 14, "11, 4, 4, 0", "52, 27, 27, 2, 2"
   15 to 21, , "2, 1, 38, 5, 4, 4, 0"

The summary's ``worst slack max 139.62`` is read on placement estimates and
is no timing figure.

ECO stage
---------

The ECO stage (extraction 142 s) timed the repaired database on its own
parasitics. No port register could move to a leaf net nearer the mean, so
175 early port registers went behind 19 delay buffers (worst offset
-64.1 ps at SS before), and 10 registers that launched into SRAMs with
less than 55 ps of lead at FF went behind 5 delay buffers. The threshold
swaps and the size-up then met setup in the stage's own view::

   Port registers: 0 of 1480 moved and 175 delayed, worst offset -64.1 ps before
   SRAM launchers: 10 registers delayed by 5 buffers, 0 port registers under the target left
   ECO: 19 nets over their slew limit on the extracted parasitics, 9 after repair_design
   Vt swaps: 104 endpoints under 5 ps, worst -39.2 ps, 279 cells from R to L, SLVT share 7.5%
   Vt swaps: 2 endpoints under 5 ps, worst -8.3 ps, 6 cells from L to SL, SLVT share 7.5%
       final |       0 |       9 |        0 |      0 |     0 |    +0.0% |    5.148 |   -76183.8 |        0.0 |      0 | u_sched.residency.state_q\[50\]$_SDFFE_PP0P_/D
   ECO: 340 cells swapped to a lower threshold, then sized, worst setup slack -39.2 ps before and met ps after
   ECO: worst hold slack 0.3 ps before
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO: 107 nets to route again

.. csv-table:: ECO stage on the repaired database, its own extracted view
   :header: Step, Change, Setup WNS at SS, Failing endpoints
   :widths: 30, 30, 20, 20

   "Before (after the port and SRAM delays)", "175 port and 10 SRAM launching registers delayed", -39.2 ps, "104 under +5 ps"
   Threshold swaps, "314 R to L, 26 L to SL (SLVT 7.5%)", -8.3 ps, "2 under +5 ps"
   Size-up, 9 cells, "+5.1 ps (met)", 0
   Hold buffers, "9, worst hold slack +0.3 ps before and +10.1 ps after (resizer's table, margin 10 ps)", , 

The repair stage's own view had left -19.2 ps. The ECO stage reads its own
extraction and prints no slack between the register delays and the swaps,
so what the delays cost was not read. Nine
nets stayed over their slew limit after repair_design (19 before); the
final database's electrical reports, which were not reached, would
measure them.

The ECO stage's routing of its 107 changed nets, with the trunk held,
ended with no violation after 9 iterations (21 minutes of routing, peak
33.9 GB; stage 3,790 s)::

   [INFO DRT-0267] cpu time = 03:23:35, elapsed time = 00:21:46, memory = 31250.47 (MB), peak = 33922.45 (MB)
   eco: 1134755 cells, 48102.3 um2 of cells
   Stage eco written to build/doradito_cps/eco.odb after 3726 s

.. csv-table:: Router violations after each iteration of the ECO's routing
   :header: Iterations, Violations

   0 to 4, "5,906, 682, 456, 166, 77"
   5 to 8, "57, 29, 2, 0"

Final database
--------------

``make final`` (functional session 477 s) extracted the ECO stage's
database and timed it in the functional mode. Setup and hold are met at
both corners in the flow's view::

   func slow: setup WNS 3.5 ps, TNS 0.0 ps, hold WNS 11.8 ps
   func fast: setup WNS 169.2 ps, TNS 0.0 ps, hold WNS 8.8 ps
   clk      slow      21293     305.0     378.4     453.9     148.9
   axi_clk  slow        190     363.7     371.3     377.8      14.2
   Design area 43376 um^2 58% utilization.

.. csv-table:: Final databases (s13 from the flow's own reports)
   :header: Figure, s10, s13
   :widths: 40, 30, 30

   Setup WNS at SS (func), +1.3 ps (sign-off), +3.5 ps
   Hold WNS at SS and FF (func), "+15.5 ps (flow), +9.5 ps (sign-off, every mode)", "+11.8 ps, +8.8 ps"
   "Pins over the slew limit at SS (func)", 83 (sign-off), "3 (worst 365.5 ps against 320 ps, bank 2's ``captured_word[254]`` D pin)"
   "``clk`` at SS: earliest, mean, latest register", "297.4, 362.8, 400.1 ps", "305.0, 378.4, 453.9 ps"
   "``axi_clk`` latest register at SS", 343.2 ps, 377.8 ps
   "SRAM clock lead at FF, least", "48.2 ps (bank 6)", "55.0 ps (bank 4)"

The shift session (296 s) read::

   shift slow: setup WNS 249.9 ps, TNS 0.0 ps, hold WNS 31.6 ps
   shift fast: setup WNS 347.4 ps, TNS 0.0 ps, hold WNS 9.2 ps

The latest ``clk`` register (453.9 ps) misses the specification's 350 ps
by more than s10's did. The views, the skew at the port registers and
every other sign-off figure were not read in this record.

Static drop at SS
-----------------

Sign-off's power and ir checks ran alone on the final database
(``signoff run signoff/doradito_cps.toml --only power,ir -j 4``, with an
output folder of their own), at the SS corner that the configuration
names::

   PASS  power        4 of 4 items passed, 696 s
   PASS  ir           2 of 2 items passed, 1363 s
   drop/VSS  2.3656 % (at most 3), 14.9 mV at u_sched.dependency.payload_memory.u_macro (99.512, 319.296)
   drop/VDD  2.4975 % (at most 3), 15.7 mV at u_sched.dependency.payload_memory.u_macro (99.512, 319.68)
   total     129.7 mW on the run test=workload, mode func, corner SS

The figures are estimates, since the SRAMs draw the specification's
per-macro power. s11's routed database had read 15.6 and 14.8 mV.

Hand-off views
--------------

``make views`` then wrote the views (functional session 239 s) and read
every one back, with flat timing of the views equal to the flow's::

   views: build/doradito_cps/views/doradito_cps_func.sdc at the slow corner: setup WNS 3.5 ps, TNS 0.0 ps, hold WNS 11.8 ps
   views: build/doradito_cps/views/doradito_cps_func.sdc at the fast corner: setup WNS 169.2 ps, TNS 0.0 ps, hold WNS 8.8 ps
   views: PASS: every view read back

The whole ``make`` run took from 15:25 to 22:59 on the session's clock,
about 7.6 h from an empty build folder.

Not yet done
------------

The whole sign-off run (``make signoff``, about 2.9 h on s10), which did
not fit in the time left. Every other sign-off figure of s13 (the port
register skew, the slew at sign-off, drc, lvs and the rest) is unread.
