Repair stage of s5, second start
================================

Run s5's first repair stage stopped in detailed routing on DRT-1231 after
2 h 47 min and left nothing to inspect (:doc:`s5_trunk_centres`). The
second start ran on the same routed database (flow of commit 4e8ccd7 for
the repair, 2e0b437 for the routing), with the repair and the detailed
routing in two stages.

Repair
------

With every failing endpoint repaired (``-repair_tns 100``, commit 4e8ccd7)
in place of the worst alone, the setup repair on the extracted parasitics
left one endpoint failing, at -4.1 ps, where the first start had left 107
at -26.8 ps::

   [INFO RSZ-0094] Found 742 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 742 out of 742 (100.00%) violating endpoints...
       final |       3 |     151 |       24 |      0 |     5 |    +0.0% |   -4.098 |   -72847.6 |       -4.1 |      1 | u_sched.dependency.grant_q\[25\]$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 1686 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 632 hold buffers.
   Repair: 9761 nets to route again

.. csv-table::
   :header: Repair stage of s5, First start, Second start
   :widths: 44, 18, 18

   "Setup at SS after the setup repair (ps)", -26.8, -4.1
   Endpoints still failing setup, 107, 1
   "Cells resized (of them Vt swaps)", 808 (806), 151 (121)
   Buffers inserted by the setup repair, 1, 24
   Hold buffers (15 ps margin at FF), 633, 632
   Nets to route again, "9,584", "9,761"
   Stage time up to the global routes, about 1 h 45 min, 2 h 23 min

Slew repair on the global routes behaved as in the first start (286 nets
over the limit after extraction, none on the global routes after it). The
new buffers' nets have no extracted parasitics at this point, so the setup
figure is the repair's own estimate. The global routing of the changed
nets took about 1 h 30 min of the stage, all of it in the maze routing of
``global_route -end_incremental``.

Why the router stopped
----------------------

The first attempt of the routing stage (seed 1) stopped in the third
iteration on the same two pins as the first start, which had no seed::

   [INFO DRT-0199]   Number of violations = 57485.
   [ERROR DRT-1231] Pin u_datapath.g_bank\[1\].u_bank.captured_word\[65\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin pool_handles\[19\]$_SDFFE_PP0P_/SE does not have access point

The detailed router raises DRT-1231 while it sets up the nets of one
worker, when none of a pin's access points lies inside the worker's routing
box (OpenROAD detailed router, ``FlexDRWorker::initNet_term_helper``). Both
pins are M2 bars of ``SDFHx1`` scan flops. The D bar spans x = 64.976 to
65.128 um and the SE bar starts at x = 144.769 um. Windows of 7 global
routing cells (0.57 um each) shifted by 5 cells have edges at x = 64.980 and
144.780 um, so each bar would reach 4 and 11 nm into the window on its left.
The router's own window settings for that iteration were not read, so this
is the likely mechanism, not a traced one. Neither the seed nor the repair
changed the stop, so a retry with another seed alone would meet it again.

Changes
-------

* The repair stage ends at the global routes of the changed nets and saves
  ``repair_global.odb`` (commit 707af35). Detailed routing of the changed
  nets and the fill run in a stage of their own (``reroute.tcl``) through
  ``flow/lib/route_attempts.sh``, which runs it with seed 1 and, only after
  a DRT-1231 stop, with seeds 2 and 3. The route stage is split the same way
  (commit 06fdafd).
* Before each later attempt, the instances of the stopping pins move by one
  site (0.054 um) to a free site beside them, and their nets lose their
  wires (commit 2e0b437, ``flow/doradito_cps/nudge.tcl`` from e68821b).
  The move takes both bars across the window edge::

     Nudge: moved pool_handles\[19\]$_SDFFE_PP0P_ by 0.054 um
     Nudge: moved u_datapath.g_bank\[1\].u_bank.captured_word\[65\]$_DFF_P_ by 0.054 um

  The second attempt (seed 2, these two moves) was started by hand with the
  stage's own command and settings, since the first had already run under
  make. A run from a clean build repeats the first attempt first.

Second and third attempts
-------------------------

The second attempt (seed 2, the two instances moved) passed those pins and
stopped in the same iteration on two others::

   [INFO DRT-0199]   Number of violations = 57435.
   [ERROR DRT-1231] Pin u_datapath.fill_data\[113\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_datapath.g_bank\[4\].u_bank.skid_word\[156\]$_DFF_P_/SI does not have access point

These are the SI bars of two more ``SDFHx1`` flops, spanning x = 8.999 to
9.122 um and 152.639 to 152.762 um, which would reach 2 nm past the edges at
9.120 and 152.760 um of the same window grid, into the window on their
right. Moving the stopping instances one attempt at a time would take about
50 minutes for every pair of pins, so the routing stage now moves every
instance with an M2 pin shape less than 20 nm across an edge of that grid
before it routes, by one to four sites to free sites away from the edges
(commit b65cc98). On s5's repaired database the scan finds 616 such
instances, all four stopping ones among them, and moves 558; 58 have no
free site within four sites and stay in place::

   Nudge: 616 instances with a pin near a window edge, 558 moved in all

The third attempt (seed 3, these moves) passed the third iteration and
ended with no violation after 34 iterations (4,092 s for the stage)::

   [INFO DRT-0199]   Number of violations = 70872.
   [INFO DRT-0199]   Number of violations = 7958.
   [INFO DRT-0199]   Number of violations = 4826.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Stage repair written to build/doradito_cps/repair.odb after 4092 s

The first start's third iteration had begun at 12,796 violations, this one
at 7,958, in spite of the 558 moved instances. Two M6 spacing violations
held for four iterations near the end, and the last one went in the 34th.

Final database
--------------

The final stage (``make final`` with the earlier databases marked as old,
324 s for the functional session) extracted the repaired layout, and
``make images`` drew it. The flow's
final report at SS and FF in the functional mode:

.. csv-table::
   :header: "s5, functional mode", "Routed, before repair", "Final, after repair"
   :widths: 44, 18, 18

   "Setup at SS (ps)", -97.9, -110.4
   "Setup TNS at SS (ns)", -11.95, -4.93
   "Hold at SS / FF (ps)", -4.6 / -18.9, -30.7 / -15.1
   "clk at SS: earliest / mean / latest (ps)", 287.2 / 344.5 / 395.4, 298.8 / 363.7 / 434.7
   "clk at FF: latest (ps)", 289.7, 323.3
   "axi_clk at SS: latest (ps)", 345.0, 356.3
   "SRAM leads at FF (ps)", , 56.6 to 113.0
   "Pins over their slew limit at SS / FF", , 227 / 109

.. image:: runs_s5_final.png
   :width: 320
   :alt: Final layout of run s5

The repair took TNS from -11.95 to -4.93 ns, but the worst setup slack,
hold and the clock all came out worse once the changed nets were routed
and extracted. The latest register of ``clk`` moved from 395.4 to 434.7 ps
and the skew from 108 to 136 ps. The moves ahead of routing took the wires
off the clock leaf nets of 558 flops, which were routed again among the
repair's 9,761 nets, and the worst setup endpoints (bank 4's capture
register at -110.4 ps, the grant registers of the dependency engine at -89
to -100 ps) and the worst hold endpoints (bank scan inputs and capture
registers at -12 to -15 ps at FF) were not traced further in this stop.
Every SRAM leads its launching registers by at least 50 ps at FF (DR-7).
The flow's report lists 227 pins over their slew limit at SS (worst 521
ps against 320 ps), where the repair on the global routes had left none.

Sign-off on the final database
------------------------------

Sign-off's groups were started on this database at the end of the run that
made it, and only the lvs check ended before that run's session did. The
power and ir checks ran again in the next one, in a work tree of commit
b65cc98 (``signoff run signoff/doradito_cps.toml --only power,ir``). The
timing, layout, drc and logic groups have not run on it.

.. csv-table::
   :header: Check, Verdict, Figure
   :widths: 14, 14, 72

   lvs, fail, "6 of 7 items; one open among 134,800 nets, in the clock trunk net ``clk_tap_11_out`` (the branch to ``clkbuf_3_0__f_clk_tap_11_out``), 356 s"
   power, "pass but for the row", "136.2 mW at TT on the workload, every pin annotated (451 s); fails only on the pending power row, under which nothing fails any more"
   ir, "pass but for the row", "static drop 2.64% on VDD and 2.56% on VSS against 3%, worst at the payload SRAM (99.5, 319.7 um), 864 s; fails only on the pending ir row"

Sign-off's timing group ran in the same later session (``--only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``).
Its first four checks to end agree with the flow's report:

.. csv-table::
   :header: Check, Verdict, Figure
   :widths: 14, 14, 72

   corners, pass, 11 of 11
   parasitics, fail, "one of 134,675 loaded nets has partial parasitics at every corner: ``clk_tap_11_out``, the open above"
   slack, "open (listed)", "setup -110.4 ps at SS in func (319 endpoints, 4.93 ns); hold -30.7 ps at SS (205 endpoints, bank 5 read data into ``captured_word``) and -15.1 ps at FF (86 endpoints); 29 of 36 items"
   electrical, "open (listed)", "227 pins over their slew limit at SS, 106 at TT, 109 at FF in each mode, worst 0.521 ns against 0.32 ns"

The clocks, sdc, constrained and exceptions checks had not ended when this
record was written.

Power and IR drop are estimates, since the SRAMs' power is only what
their Liberty and the specification's per-macro figure state. The open and
the other figures of this database are traced in :doc:`s6_fixed_clock_reroute`.

Not done
--------

* Sign-off's layout, drc and logic groups have not run on this database,
  and its timing group only in part (above).

* The window grid is inferred from the four stopping pins. The router's
  own window settings were not read, and the later iterations use other
  offsets, so a stop there is still possible; the stage then tries again
  with the stopping instances moved.
* The moves drop the wires of about 2,800 more nets, clock leaf nets among
  them, so the third attempt reroutes more than the repair itself changed.
* The global routing of the changed nets took about 1 h 30 min of the
  repair stage, and was not looked into.
