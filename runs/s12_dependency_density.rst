Layout of the evict hold mend with the dependency engine held to 65%, s12
=========================================================================

s12 is the second layout of the current RTL (the evict hold mend of commit
9a5e08d, merged in b2ce241) on the grid with M7 straps every 10.8 um. It
differs from run s11 (:doc:`s11_evict_hold_layout`) in one floorplan
change, commit 5e36835: a partial placement blockage at 65% over x 50 to
85 um, y 210 to 295 um of the dependency engine, as over the crossbar
channels. It started from an empty build folder, since the build folder of
s11 was lost with its machine, with ``make route`` on eight threads.

Reason
------

The detailed router's last violations have lain in one part of the
dependency engine, west of the die's middle above the banks, in three
layouts: in run s2 at x 52 to 81 um, y 209 to 257 um
(:doc:`s3_closure`, Congestion), in run s7 at x 65 to 75 um, y 225 to
245 um, where the age matrix and its select logic had 2.9 times the die's
pins per um2 (:doc:`s7_trunk_layers`), and in run s11, whose routing of
the repair stage's changes did not clear x 55 to 80 um, y 255 to 290 um in
three starts. The box of the blockage holds all three. Global placement
fills 35% of the box's sites with fixed dummy cells and spreads the rest of
its cells to its target density over what is left, so the cells' share of
the box falls. The placement stage removes the blockage with the
channels' before legalisation, so the legaliser does not see it.

Placement
---------

::

   synth done in 432 s
      118250  3.9E+04 cells
   place done in 569 s
   place: 121621 cells, 18049.3 um2 of cells
   worst slack max -31.11
   tns max -2028.78

Cell area and signal pins by box on the placed databases of s11 and s12
(``scripts/box_density.tcl``, which sums the cells whose centres lie in each
box, fillers, taps and macros left out, and their connected signal pins).
s11's placed database was built again for this in a build folder of its own
from commit 233a335, the last commit before the change; it gave s11's
figures to the cell (121,062 cells, -22.39 ps, -769.16 ps):

.. csv-table::
   :header: "Box (um)", "s11 cells, area share, pins per um2", "s12 cells, area share, pins per um2"
   :widths: 30, 35, 35

   "55-80 x 255-290 (s11's stuck box)", "3,320, 0.507, 16.7", "2,273, 0.361, 10.2"
   "50-85 x 210-295 (the blockage)", "10,322, 0.509, 14.5", "6,246, 0.297, 8.2"
   "65-75 x 225-245 (s7's patch)", "723, 0.523, 16.5", "408, 0.322, 7.6"
   "40-100 x 220-300", "15,953, 0.478, 13.5", "13,984, 0.399, 11.9"
   "15-50 x 210-295 (west of the blockage)", "11,537, 0.531, 15.0", "11,123, 0.517, 14.6"
   "85-120 x 210-295 (east of the blockage)", "9,885, 0.436, 12.8", "9,790, 0.476, 13.0"
   whole die, "121,062, 0.224, 5.7", "121,621, 0.225, 5.7"

The blockage took the stuck box from 16.7 to 10.2 signal pins per um2 and
from 50.7% to 36.1% cell area. The boxes west and east of it did not
fill up in its place: the west box fell from 53.1% to 51.7%, and the east
box rose from 43.6% to 47.6%.

.. csv-table::
   :header: Figure, s11, s12
   :widths: 40, 30, 30

   Cells at synthesis, "118,250", "118,250"
   Cells placed, "121,062", "121,621"
   Worst setup slack at placement, -22.4 ps, -31.1 ps
   Total negative slack at placement, -0.77 ns, -2.03 ns

The failing endpoints are the handle map's states and slot flags
(``u_sched.residency.state_q``, ``slot_used_q``), as in every placement since
run p4. Spreading the dependency engine cost 8.7 ps of worst slack and
1.26 ns of total negative slack at placement; the clock tree and global
routing stages repair setup after it.

The placed design's estimated congestion (``make images`` with
``IMAGE_STAGE=place``; the wire-density estimate of the placement, before
the clock tree and the repairs; the stage's clock latency picture did not
finish in 15 minutes and was stopped):

.. image:: runs_s12_place_congestion.png
   :width: 300
   :alt: Estimated congestion of run s12's placement

The same picture of s11's placement, built again from 233a335:

.. image:: runs_s11_place_congestion.png
   :width: 300
   :alt: Estimated congestion of run s11's placement

The densest wires lie in one tall patch over the dependency engine in both:
x 68 to 92 um, y 239 to 320 um in s12, and x 55 to 96 um, y 246 to 314 um
in s11, read from the pictures at 0.69 um a pixel. The estimate counts each
net's bounding box, so it shows where wires pass, not where pins crowd: the
blockage moved cells and their pins out of the box (table above), while
the nets of the engine still cross it.

Clock tree
----------

``make route`` went on to the clock tree, which took 1,873 s (s11's took
4,495 s on another machine of the same kind)::

   cts: 128370 cells, 18944.3 um2 of cells
   worst slack max -162.25
   tns max -37457.49
   [INFO RSZ-0032] Inserted 4532 hold buffers.
   worst hold slack at the fast corner -0.4497513490727686

.. csv-table::
   :header: Figure, s11, s12
   :widths: 40, 30, 30

   Worst setup slack after the tree, -122.8 ps, -162.3 ps
   Total negative slack after the tree, -28.10 ns, -37.46 ns
   Worst hold slack at FF, +2.4 ps, -0.4 ps
   Least SRAM clock lead at FF, "50.3 ps (payload SRAM)", "55.2 ps (bank 4)"

The worst endpoints are the payload SRAM's address pins, from the
dependency engine's grant registers (``grant_q[22]`` to ``addr_in[0]``,
-162.3 ps), then the return FIFO's entry 3 clock gate enables (-111.0 ps,
the worst endpoints of s11's tree) and the handle map's states (-78.5 ps).
The payload SRAM's clock arrives at 261.8 ps at SS and the grant register's
at 442.9 ps, so the path loses 181 ps to the SRAM's clock lead, which the
tree stage set for hold at FF (84 ps there); its data path takes 912 ps
from the register's clock pin through twelve cells, 99 ps of it on wires
and 31 ps of that on the last net into the SRAM's pin (``report_checks`` on
the stage's database with placement parasitics, in a session outside the
flow).

Global routing
--------------

Global routing with its repairs took 4,998 s on eight threads (s11 6,979 s
on another machine)::

   Total          9364576       3017164           32.22%             0 /  0 /  0
   global_route_before_repair: 128370 cells, 18944.3 um2 of cells
   worst slack max -117.67
   [INFO RSZ-0038] Inserted 1455 buffers in 773 nets.
   final |       0 |     743 |       17 |      0 |     2 |    +0.0% |  -17.862 |   -74693.9 |     -209.6 |     49 | u_datapath.g_lane\[5\].u_lane.product_sum\[20\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 207 hold buffers.
   global_route: 130049 cells, 19288.6 um2 of cells
   worst slack max -49.38
   tns max -1650.12
   worst hold slack at the fast corner -34.77854129704407
   Global route: 59.9 um of trunk guides below M6 beyond one routing cell

.. csv-table::
   :header: Figure, s11 global routes, s12 global routes
   :widths: 40, 30, 30

   Overflow, 0 on every layer, "0 on every layer (32.22% of resources used, s11 30.98%)"
   "Setup WNS at SS before and after the stage's repair", "-110.0 ps, -27.6 ps (TNS -0.67 ns)", "-117.7 ps, -49.4 ps (TNS -1.65 ns)"
   Hold WNS at FF after the repair, -6.6 ps, -34.8 ps
   Cells, "128,418 (19,142.5 um2)", "130,049 (19,288.6 um2)"
   "``clk`` latest register at SS, skew", "394.5 ps, 77.3 ps", "440.6 ps, 120.4 ps"
   "``axi_clk`` latest register at SS", 358.5 ps, 362.0 ps
   "SRAM clock lead at FF, least", "28.0 ps (payload SRAM), 39.0 ps (issue table)", "41.9 ps (bank 0), 55.1 ps (bank 2)"

The stage's own repair ended at -17.9 ps for setup and +10.0 ps for hold
(its margin); the report after the detailed placement and the end of the
incremental routing, which moved one cell 36 um, reads -49.4 ps and
-34.8 ps. The worst setup endpoints are now the dependency engine's tag
registers (``tag_handle_q[6]``, -49.4 ps) and the hold misses lie on bank
4's and bank 5's capture and skid registers (-34.8 ps at
``g_bank[4].captured_word[93]``'s scan input). The payload SRAM's address
paths, the worst after the tree, are no longer among the worst 20. The
repair stage after detailed routing repairs setup and hold on the extracted
parasitics (s11: from -97.2 ps to +0.03 ps).

The latest ``clk`` register is 46 ps later than on s11's global routes,
while after the tree the two differed by 4.5 ps (445.4 ps in s12, 440.9 ps
in s11's tree built again from 233a335). Whether the trunk's guides below
M6 (59.9 um here) differ from s11's was not read, since s11's global routes
are gone; it is a lead for the clock insertion figure of the final
database.

Detailed routing
----------------

``make route`` went on to detailed routing, which took 3,201 s on 14
threads, peak 25.4 GB, and ended with no violation after 17 iterations
(s11: 22 iterations, 8,954 s on another machine)::

   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 1997622.
   route: 1142973 cells, 48102.3 um2 of cells
   Stage route written to build/doradito_cps/route.odb after 3152 s

.. csv-table:: Router violations after each iteration
   :header: Iterations, s11, s12

   0 to 4, "66,142, 21,790, ...", "62,359, 15,880, 15,519, 2,195, 615"
   5 to 9, , "328, 237, 151, 87, 33"
   10 to 16, "64 after the tenth, 2 from the sixteenth to the twentieth, 0 after the twenty-second", "5, 5, 1, 1, 1, 1, 0"

s11's record kept only the figures given in its column.

The routed layout without the supply grid (``make images`` with
``IMAGE_STAGE=route``):

.. image:: runs_s12_route.png
   :width: 240
   :alt: Routed layout of run s12

The five violations after iteration 10 (``route_drc.rpt-10.rpt``) lie
east of the blockage's box: three end-of-line keep-outs on M2 between
``_037330_`` and ``net22805`` at x 89.7 um, y 256.1 um, and two M3
spacings to supply shapes, ``_008389_`` to ``VSS`` at x 92.0 um,
y 248.4 um and ``net23411`` to ``VDD`` at x 81.4 um, y 303.2 um. A probe
of the routed database's ``VSS`` shapes (a session outside the flow) finds
the one beside the first: the M2 to M5 via stack of an M5 strap at
x 91.92 um, repeated every 0.54 um along the strap, whose V2 and V3 vias
put M3 shapes at x 91.87 to 91.97 um. ``VSS`` has 16,755 M3 shapes and
60,834 vias in all, so the M3 tracks under each M5 strap pair are
interrupted every 0.27 um by one rail's stack or the other's. The
router cleared all five by iteration 16.

Repair stage
------------

``make repair`` went on from the routed database (extraction 149 s, repair
2,965 s). The extracted parasitics read worse than s11's at the same step,
and the setup repair did not reach zero::

   repair_before: 1142973 cells, 48102.3 um2 of cells
   worst slack max -108.10
   tns max -10066.96
   worst hold slack at the fast corner -38.140407651344866
   Repair: 3 SRAM clock delay buffers taken out
   final |       0 |     292 |       97 |      2 |    19 |    +0.0% |  -30.888 |   -75896.0 |     -213.5 |     17 | u_sched.residency.slot_used_q\[14\]$_SDFFE_PP0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3059 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 761 hold buffers.
   Repair: 7309 nets to route again
   Edits: 0 tracks over capacity after the incremental global route (limit 10)
   repair_global: 133673 cells, 19558.3 um2 of cells
   worst slack max -30.89
   tns max -213.51

.. csv-table::
   :header: Figure, s11's repair stage, s12's repair stage
   :widths: 40, 30, 30

   "Setup at SS before and after", "-97.2 ps, +0.03 ps", "-108.1 ps, -30.9 ps (17 endpoints, TNS -0.21 ns)"
   "Hold at FF before the stage", -6.2 ps, "-38.1 ps (3,059 endpoints under the 15 ps margin)"
   "New cells (instance names against the routed database)", "1,596 (1,523 hold buffers)", "3,627 (3,518 hold buffers, 97 rebuffers, 6 wire and 4 slew buffers, 2 clones)"
   Cells resized, , 273
   Nets to route again, "3,327", "7,309"
   "New cells in x 55 to 80 um, y 255 to 290 um", , 13
   "New cells in x 40 to 100 um, y 220 to 300 um", 115, 110

The new cells were counted by comparing instance names of
``route.odb`` and ``repair_global.odb`` in a session outside the flow; 620
of them lie in x 200 to 240 um, y 120 to 160 um, the east end of the
bank rows, and 13 in s11's stuck box. The setup repair stopped at -30.9 ps on the
handle map's slot flags (``u_sched.residency.slot_used_q[14]``), the worst
endpoints of every placement since run p4; s11's repair met setup on the
same RTL and flow, and the blockage is the one change against it, so the
spread of the dependency engine is read to cost about 31 ps here.
The ECO stage, which swaps thresholds and sizes up cells on the failing
setup paths on the repaired database's own parasitics, comes next.

Routing of the repair's changes
-------------------------------

The reroute stage (every net but the 27 held trunk nets routed again from
the repair's guides, as since commit 5bc7c43) took 4,003 s on 14 threads,
peak 26.1 GB, and ended with no violation after 14 iterations::

   Reroute: 27 trunk nets held, 546 instances beside their cell-layer shapes locked
   Reroute: wires of 125871 nets dropped, 27 trunk nets kept
   [INFO DRT-0199]   Number of violations = 0.
   Stage repair written to build/doradito_cps/repair.odb after 3940 s

.. csv-table:: Router violations after each iteration
   :header: Iterations, "s11, third start", s12

   0 to 4, "72,003, 10,208, 6,545, 2,052, 767", "73,195, 8,344, 5,329, 1,169, 475"
   5 to 9, "351, 255, 158, 112, 79", "243, 149, 114, 112, 75"
   10 to 13, "47, 29, 26, 15", "11, 4, 4, 0"
   14 to 26, "13, 7, 7, 392, 243, ... 449 (stopped in iteration 27)",

Iteration 4's 475 violations lay mostly at x 220 to 240 um, y 120 to
160 um (159), where the repair put 620 new cells, and at x 80 to 100 um,
y 240 to 280 um (159), east of the blockage's box; none is left. The
``worst slack max 134.31`` line of the stage's summary is read on
placement estimates without the extracted parasitics, so it is no
timing figure; the ECO stage extracts the repaired database again.

Not yet done
------------

The ECO stage on ``repair.odb``, the final database, the views and the
whole sign-off run. The repair stage left setup at -30.9 ps at SS on 17
endpoints in its own view, which the ECO stage's threshold swaps and
size-up must take up; if they do not, the final database misses setup.
The session ended before the ECO stage was started, and the build folder,
with every stage's database up to ``repair.odb``, was then lost with its
machine. Run s13 (:doc:`s13_rebuild`) builds the same inputs again.
