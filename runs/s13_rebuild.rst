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
