New layout of the evict hold fix, s11
=====================================

s11 is the layout of the RTL with the evict hold fix (commit 9a5e08d) and the
power grid with M7 straps every 10.8 um (commit 4bf4353). It started from an
empty build folder at commit b2ce241, with ``make final`` on eight threads.
Commits up to 1e17f8e change only the testbench and the documents, so a
fresh clone rebuilds the same stages up to global routing. The detailed
routing stages then run on 14 threads (commit 17a681f), and the ECO stage
gains three edits (commits 497722c, 3b867d1 and cd93264, below).

Reason
------

The RTL change holds back the HBM request of an evict whose bank still holds
the last issue word under a credit hold, and lets a result's drain pass it. It
adds an 8-bit register and a few gates to the handle map. The grid change
answers the static drop budget at the 0.63 V supply, which sign-off now
judges at the SS corner.

Placement
---------

.. image:: runs_s11_place.png
   :width: 240

::

   synth done in 661 s
      118250  3.9E+04 cells
   place done in 831 s
   place: 121062 cells, 18012.2 um2 of cells
   worst slack max -22.39
   tns max -769.16

.. csv-table::
   :header: Figure, s10's RTL (r1), s11
   :widths: 40, 30, 30

   Cells at synthesis, "118,356 (77a9668, this machine)", "118,250"
   Cells placed, "121,021", "121,062"
   Worst setup slack at placement, -24.4 ps, -22.4 ps
   Total negative slack at placement, -0.89 ns, -0.77 ns

The failing endpoints are the handle states and slot handles of the map's
insert path, as in every placement since run p4. A placement of a first draft
of the fix, which released the banks for every stream only when the last word
had left them, read -16.2 ps and -0.06 ns on the same grid. Placement moves
the worst slack by some 10 ps between such small RTL changes. Global placement ended at an overflow of 0.194 as in earlier
runs.

Clock tree
----------

``make cts`` took 4,495 s::

   worst slack max -122.75
   tns max -28097.61
   worst hold slack at the fast corner 2.39

.. csv-table::
   :header: Figure, c10 (release run s10), s11
   :widths: 40, 30, 30

   Worst setup slack after the tree, -116.8 ps, -122.8 ps
   Total negative slack after the tree, -12.51 ns, -28.10 ns
   Worst hold slack at FF, +1.4 ps, +2.4 ps
   Least SRAM clock lead at FF, , "50.3 ps (payload SRAM)"

The worst endpoints are the enables of the return FIFO's leaf clock gates
(entry 6). Setup is repaired on the global routes in the next stage.
All ten SRAMs lead their launching registers by at least 50.3 ps at FF in the
stage's own report.

Global routing
--------------

``make final`` went on from the clock tree's database in a later session
(commit 1e17f8e, every stage before it unchanged). Global routing took
6,979 s on eight threads, 29 minutes of it in the router, the rest in the
setup and hold repair on the global routes::

   route_global done in 6979 s
   Total          9364417       2901519           30.98%             0 /  0 /  0
   global_route_before_repair: 127112 cells, 18873.9 um2 of cells
   worst slack max -110.04
   global_route: 128418 cells, 19142.5 um2 of cells
   worst slack max -27.63
   tns max -669.59
   worst hold slack at the fast corner -6.617900698356306

.. csv-table::
   :header: Figure, s11 global routes
   :widths: 50, 30

   Overflow, 0 on every layer
   "Setup WNS at SS before and after the stage's repair", "-110.0 ps, -27.6 ps (TNS -0.67 ns)"
   Hold WNS at FF after the repair, -6.6 ps
   Cells, "128,418 (19,142.5 um2)"
   "``clk`` latest register at SS, skew", "394.5 ps, 77.3 ps"
   "``axi_clk`` latest register at SS", 358.5 ps
   "SRAM clock lead at FF, least", "28.0 ps (payload SRAM), 39.0 ps (issue table)"

The leads on the global routes fall below the tree stage's: the payload SRAM
at 28.0 ps and the issue table at 39.0 ps, bank 1 at 45.6 ps. The repair
stage takes SRAM clock delay buffers out where a lead falls short on the
extracted parasitics, and the ECO stage now delays launching registers under
55 ps (commit cd93264).

Changes ahead of detailed routing
---------------------------------

These commits went in while global routing ran, and change only the stages
after it:

.. csv-table::
   :header: Commit, Change, Reason
   :widths: 12, 44, 44

   17a681f, "The route, repair and ECO stages' detailed router on 14 threads, the count in their input hashes", "The three took 6,357, 5,024 and 4,972 s of s10 on eight threads, with nothing beside them"
   497722c, "The ECO stage's port register set holds the scan chains' first and last registers (1,480 on s11's global routes)", "s10 failed sign-off's port skew on the last register of scan chain 13"
   3b867d1, "The ECO stage runs repair_design on the extracted parasitics", "s10's final database had 83 pins over the slew limit at SS"
   cd93264, "The ECO stage delays launching registers under 55 ps of SRAM clock lead at FF, port registers left out", "s10 left banks 4 and 6 at 48.9 and 48.2 ps, under the design review's 50 ps"

The three ECO edits come from the ``next`` branch of run e4
(:doc:`e4_eco_next_trial`), which was lost with its machine, and were written
again. Each was tried on its own before the stage ran, on s11's
global-routed database with estimated parasitics: the slew repair with a
200 ps limit (no net was over the real one there; 520 nets, 994 buffers),
and the launcher delays on leads that differ from the global routing stage's
own report (444 registers behind 88 buffers). A first form of the slew
repair, which called the repair stage's per-net repair without repair_design
ahead of it, crashed the session (SIGFPE) and was replaced.

Detailed routing
----------------

``make final`` went on in the same session at commit f86fdaf. Detailed
routing took 8,954 s on 14 threads, peak 26.0 GB, and ended with no
violation after 22 iterations (66,142 after the first, 21,790 after the
second, 64 after the tenth, 2 from the sixteenth to the twentieth)::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1678714 um.
   Total number of vias = 1977659.
   Stage route written to build/doradito_cps/route.odb after 8954 s

.. image:: runs_s11_route.png
   :width: 240

The repair stage's extraction (215 s when run again) then timed the routed
database::

   repair_before: 1146190 cells, 48102.3 um2 of cells
   worst slack max -97.25
   tns max -8810.87
   worst hold slack at the fast corner -6.192518744771435

.. csv-table::
   :header: Figure, s11 global routes, s11 extracted after detailed routing
   :widths: 40, 30, 30

   Worst setup slack at SS, -27.6 ps, -97.2 ps
   Total negative slack at SS, -0.67 ns, -8.81 ns
   Failing setup endpoints, , 397
   Worst hold slack at FF, -6.6 ps, -6.2 ps
   "SRAM clock lead at FF, least", "28.0 ps (payload SRAM)", "33.1 ps (payload SRAM), 43.0 ps (issue table), 47.8 ps (bank 1)"

The worst endpoint is ``u_sched.dependency.grant_q[38]``. s5 read -97.9 ps
at the same step and s10 -107.0 ps, which s10's repair stage brought to
+0.3 ps.

Static drop at SS on the routed database
----------------------------------------

While the repair stage ran, sign-off's power and ir checks ran on the routed
database (``signoff run --only power,ir -j 4``, 926 s and 1,719 s), from a
copy of ``signoff/doradito_cps.toml`` in the build folder whose only change
was ``odb`` set to ``route.odb``. The checks judge the power corner that the
configuration names, SS::

   PASS  power        4 of 4 items passed, 926 s
   PASS  ir           2 of 2 items passed, 1719 s
   drop/VSS  2.3521 % (at most 3), 14.8 mV at u_sched.dependency.payload_memory.u_macro (99.512, 319.296)
   drop/VDD  2.4817 % (at most 3), 15.6 mV at u_sched.dependency.payload_memory.u_macro (99.512, 319.68)
   total     128.3 mW on the run test=workload, mode func, corner SS

.. csv-table::
   :header: Figure, "s10 (typical corner, 21.6 um M7 pitch)", "s11 routed database (SS, 10.8 um M7 pitch)"
   :widths: 40, 30, 30

   Drop on VDD, "18.4 mV (2.92% of 0.63 V)", "15.6 mV (2.48% of 0.63 V)"
   Drop on VSS, "17.9 mV (2.84% of 0.63 V)", "14.8 mV (2.35% of 0.63 V)"
   Worst point, payload SRAM, payload SRAM
   Power on the workload, "136.2 mW (TT)", "128.3 mW (SS), 82.7 mW of it in the SRAMs"

Both checks note that the SRAM power is the specification's per-macro
figure, so the drop is an estimate. The routed database lacks the repair and
ECO stages' cells; the whole sign-off run measures the final database.

Repair stage stopped at its first move
--------------------------------------

The first start of the repair stage (commit f86fdaf) took out bank 1's one
SRAM clock delay buffer, repaired slew on the global routes and stopped at
the first move of the setup repair::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -97.247 |   -77184.2 |    -8812.3 |    397 | u_sched.dependency.grant_q\[38\]$_SDFF_PP0_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: repair.tcl, 110 GRT-0703

The first move of the repair's sequence takes a buffer out. The global
router then joins the routes of the buffer's two nets at the buffer's pins,
and GRT-0703 is its report that one of the routes has no segment ending at
the pin's grid cell. The 1,001 warnings of the stage's parasitics estimate on
the global routes (EST-0026, a pin with no route) show that the routes that
the stage starts from miss pins on some nets; which net's join stopped the
stage was not traced. The ECO stage's setup repair already skips buffer
removal. Commit 560f3b2 makes the repair stage's setup repair skip it too;
the stage's other moves (threshold swap, size-up, pin swap, buffering,
cloning) stay.

Repair stage
------------

The second start (commit 560f3b2) ran through in 2,805 s, extraction
included::

   Repair: 1 SRAM clock delay buffers taken out
   Repair: 1 nets over their slew limit on the global routes
   final |       0 |     200 |       62 |      1 |    27 |    +0.0% |    0.028 |   -72656.4 |        0.0 |      0 | u_sched.dependency.grant_q\[20\]$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 380 hold buffers.
   Repair: 3327 nets to route again
   Edits: 0 tracks over capacity after the incremental global route (limit 10)
   repair_global: 130013 cells, 19263.8 um2 of cells
   worst slack max 0.03

.. csv-table::
   :header: Figure, s10's repair stage, s11's repair stage
   :widths: 40, 30, 30

   Setup at SS before and after, "-107.0 ps, +0.3 ps", "-97.2 ps, +0.03 ps"
   "Setup repair's changes", , "62 buffers, 200 cells resized (137 to a lower threshold), 27 pin swaps, 1 clone"
   Hold at FF before the hold repair, "1,602 endpoints", "-16.4 ps on 1,573 endpoints"
   Hold buffers (resizer's count), 532, 380
   Nets to route again, "3,339", "3,327"
   Cells after the stage, , "130,013 (19,263.8 um2)"

The resizer's count of hold buffers is not the number of cells it added. A
comparison of instance names between the routed and the repaired database
(a probe script outside the flow, run on both ``.odb`` files) finds 1,596
new instances: 1,523 ``hold*`` buffers (all BUFx2 in RVT), 62
``rebuffer*``, 8 ``wire*``, 2 ``load_slew*`` and 1 clone; the bank 1 delay
buffer and the fillers are gone, and 56 kept cells moved in the
legalisation. s10's 532 was read from the same message, so its cell count
is not known either.

Routing of the repair's changes
-------------------------------

The reroute stage started at 16:13 on 14 threads, with the clock trunk held.
Its violations fell as in s10's until the tenth iteration and then stalled,
while each iteration took longer with one worker running alone (CPU time
close to elapsed time):

.. csv-table:: Router violations and elapsed time of each iteration
   :header: Iterations, Violations, Elapsed (min)

   0 to 4, "29,815, 5,638, 4,348, 1,946, 1,000", "15, 13, 7, 9, 6"
   5 to 9, "637, 459, 376, 281, 255", "4, 4, 3, 3, 6"
   10 to 14, "197, 175, 138, 136, 115", "7, 9, 12, 16, 31"
   15 to 17, "104, 97, 111", "42, 55, 0.6"

s10's routing of its repair had 25 violations after the tenth iteration
and none after the nineteenth (:doc:`s10_release_run`). Here the count
stayed near 100 from the fifteenth iteration on, and the eighteenth stood
at 100 after 12 minutes when the stage was stopped at landing: the
run was not converging, and it left no database.
The stage wrote no report of its violations before it ended, so where
they lay was not read in that start.

A second start (commit 4bb0f7a) took seed 2 for the router's order of nets
and wrote the violations after every iteration. Its counts after
iterations 0 to 5 were those of seed 1 to the last violation (29,815,
5,638, 4,348, 1,946, 1,000 and 637), so ``-or_seed`` alone does not change
this router's course, and the start was stopped in iteration 6. Its
reports show where the tail forms:

.. csv-table:: Violations of the second start after iterations 1, 3 and 5
   :header: Iteration, Violations, "Beside a trunk obstruction (M6, M7)", "In x 40 to 100 um, y 220 to 300 um"

   1, "5,638", "1,571", "3,026"
   3, "1,946", 770, "1,159"
   5, 637, 160, 470

The trunk's obstructions are cleared in step with the rest. The violations
that stay lie in the dependency engine, 86 of iteration 5's in one 5 um
square at x 70 um, y 280 um, on nets of the placement buffers that fan its
state out (``place22818``, BUFx10, 25 loads over 30 x 58 um;
``place22943``, BUFx10, 31 loads) and on a new BUFx16f of the repair's
slew step (``load_slew34196``, 46 loads). The repair put 115 new cells and
changed 70 in that box, among kept wires, where 16,649 cells cover 49% of
the area.

The third start (commit 5bc7c43) dropped the wire of every net but the 26
held trunk nets (126,665 nets), so that the router routed them all from
the guides of the repair's incremental global routing, as the route stage
does from its global routes, which met 0 violations on this layout. It
came down to 7 violations after iterations 15 and 16, and the router's
later iterations then rose again to 392 and, after falling to 55, to 853.
It was stopped at landing in iteration 27 (449 violations after
iteration 26), after 4 h 0 min, and left no database:

.. csv-table:: Third start: violations and elapsed time of each iteration
   :header: Iterations, Violations, Elapsed (min)

   0 to 5, "72,003, 10,208, 6,545, 2,052, 767, 351", "27.7, 26.3, 12.6, 5.0, 2.1, 1.8"
   6 to 11, "255, 158, 112, 79, 47, 29", "2.1, 1.7, 1.6, 2.2, 1.1, 1.0"
   12 to 17, "26, 15, 13, 7, 7, 392", "0.8, 0.6, 0.4, 0.4, 0.3, 2.0"
   18 to 23, "243, 196, 134, 111, 97, 77", "22.0, 11.3, 15.4, 9.0, 7.7, 9.6"
   24 to 26, "55, 853, 449", "2.3, 1.4, 47.7"

The seven violations left after iteration 16 (``repair_drc.rpt-16.rpt``)
are six on M3 and one on V3: four M3 spacings of 3 to 15 nm to a ``VDD`` or
``VSS`` shape, one short and its cut spacing between ``net31477`` and
``_109983_``, and one short to ``VDD``. Six of them lie in x 55 to 75 um,
y 260 to 290 um of the dependency engine, the box where the first and
second starts stalled; the seventh is at x 119 um, y 246 um. Each later rise
came back to that box: all of iteration 26's 449 violations lie in x 55 to
80 um, y 255 to 290 um.
Why the router cannot clear a few M3 wires beside the supply shapes there,
while the route stage could before the repair, was not found this session.

Not yet done
------------

A routed repaired database. Neither keeping the unchanged nets' wires
(first and second starts) nor routing every net again (third start)
cleared the dependency engine's box at x 55 to 80 um, y 255 to 290 um. The
next start needs a change there ahead of routing, in the repair stage or
in the placement: the repair's 115 new and 70 changed cells in the box,
the repair's BUFx16f ``load_slew34196`` with 46 loads in it, and the
supply shapes on M3 beside the stuck wires are the leads, none of them
tested. The grid has no M3 stripe (``flow/doradito_cps/pdn.tcl``: rails on
M1 and M2 every 0.54 um, joined to M5 stripes every 5.4 um), so those
shapes are read to be the M3 pads of the rails' via stacks up to M5; that
was read from the script and not checked on the database. After that come the ECO stage, the final database and the whole
sign-off run. Every s11 figure after the repair stage (port skew, slew,
SRAM clock lead and insertion delay on the final database, and the static
drop with the repair and ECO stages' cells) is therefore open.
