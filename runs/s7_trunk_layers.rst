Release run with the trunk on M6 and M7, s7
===========================================

Run s7 is the release run's second attempt at detailed routing. It keeps the
release run's synthesis, placement and clock stage (c10's tree with the SRAM
clock delay, commit 7311b81, :doc:`c10_sram_clock_delay`) and starts again
from the global routes. It runs in a clone of the repository whose build
folder began empty, with 8 threads. Its first global routes (s7a, flow
9aff63d) still put the trunk on M4 and were not routed in detail; its second
(s7b, flow d854936) take the trunk's wide-wire rule off while the global
router runs.

Why the first attempt stalled
-----------------------------

The release run's first detailed routing (c10r, flow ab9e0ad) stalled at 163
to 173 violations from iteration 14 and was stopped in iteration 20; 187 of
its 226 markers at iteration 10 lay in one patch, x 65 to 75 um and y 225 to
245 um. A session on the global routes of both runs counts the cells in that
patch and around it:

.. csv-table::
   :header: "Box (um)", "Cells", "Cell area / box", "Pins", "Pins per um2"
   :widths: 24, 10, 16, 10, 14

   "65-75 x 225-245", 800, 0.491, "5,339", 26.0
   "60-80 x 215-255", "3,029", 0.511, "19,560", 24.0
   "whole die", "127,549", 0.235, "726,831", 9.05

The patch holds part of the dependency engine's age matrix (the 36 flops
placed in it are all ``age_q`` registers) and the select logic beside it
(172 OAI22x1, 127 AO221x1, 109 OR4x1, 85 AO22x1, 47 AO32x1 among its 800
cells), at half the cell area
of the box but nearly three times the die's pins per um2. Run s5 placed the
same 800 cells at the same places, and its detailed routing ended clean in
iteration 16, so the cells alone do not explain the stall.

The clock trunk does. The trunk nets carry the wide-wire rule on M6 and M7
only (``clock.tcl``), but the clock layer range of the global routes ran
from M4. The guides of ``clk_spine1_out``, the arm from ``clk_spine1`` to
``clk_quarter_2`` at (51.9, 254.1) um, differ between the two runs:

.. csv-table::
   :header: "Run", "Arm to clk_quarter_2", "Layer"
   :widths: 20, 30, 20

   "s5 (flow b65cc98)", "x 52 to 121 um at y 256 um", "M6"
   "c10r (flow ab9e0ad)", "x 52 to 86 um at y 254 um", "M4, minimum width"
   "c10r (flow ab9e0ad)", "x 92 to 105 um at y 253 um", "M6"

So the first attempt ran 34 um of the trunk at the minimum width on M4 along
the top of the patch, where the signal nets of the mux tree need their M4
tracks. The global router's congestion report from before its extra
iterations lists overflowed gcells at y 253.7 um, x 61 to 71 um, each with
``clk_spine1_out`` among its nets. A trunk wire at the minimum width on M4
is also the slowest way to carry the arm: the kit's layer values for the
flow's estimates give M4 20.3 ohm/um, against 11.9 and 12.5 ohm/um on M6
and M7.

Changes
-------

- Global routing gives the clock layer range M6 to M7 (commit 9aff63d,
  ``flow/doradito_cps/route_layers.tcl``). The global router applies the
  clock range only to clock nets that drive no register (the spine, quarter
  and tap nets and the tree levels above the leaf buffers); the leaf nets
  keep the signal range M2 to M7. The same file sets the layers of the
  routing stage, the repair stage and its routing, so that the repair's
  incremental global routes keep the trunk up as well.
- Global routing repairs slew with a 20% margin before timing (commit
  9aff63d), since detailed routing detours some nets beyond their global
  routes: s5's and s6's final databases had 227 and 188 pins over their
  slew limit at SS and their global routes none.

First global routes, s7a
------------------------

The global routing stage of commit 9aff63d took 7,944 s (the release run's
first took 2,678 s). Its first global route needed 30 extra iterations to
remove overflow and 41.6 minutes, and ended with no overflow. Repair on the
global routes inserted 1,711 buffers in 886 nets for slew with the 20%
margin, took setup from -87.2 to -3.4 ps, and hold repair left setup at
-30.0 ps (TNS -0.15 ns) and hold at -2.1 ps at FF. ``clk`` read 252.8 /
302.8 / 329.4 ps at SS (earliest, mean, latest register; first attempt 251.0
/ 303.2 / 333.0), and bank 0's SRAM lead 5.1 ps at FF.

The clock layer range did not hold on the trunk. The trunk nets' guides
longer than one routing cell, by layer (um):

.. csv-table::
   :header: "Net", "s5 (M4 to M7)", "s7a (M6 to M7, rule on)", "trial (M6 to M7, rule off)"
   :widths: 22, 22, 24, 24

   clk_spine1_out, "M4 1.1, M5 3.4, M6 243.4, M7 153.3", "M4 33.6, M5 9.7, M6 215.5, M7 128.8", "M5 2.3, M6 241.1, M7 146.5"
   clk_tap_2_out, "M4 10.3, M6 38.8, M7 19.4", "M4 17.7, M6 32.5, M7 21.1", "M6 46.7, M7 19.4"
   clk_spine1_sram_out, "M4 5.1, M5 30.2, M6 214.9, M7 232.0", "M4 10.3, M5 2.9, M6 269.6, M7 248.5", "M5 2.3, M6 208.1, M7 339.1"
   "all 26 trunk nets, below M6", , 124.3, 

``clk_spine1_out``'s arm to ``clk_quarter_2`` ran on M6 and M4 by turns
along y 252.5 um (M4 from x 62.1 to 66.7, 69.0 to 74.1, 104.3 to 106.6 and
110.0 to 120.8 um), again beside the patch. The global router gives a
non-leaf clock net the clock layer range, but a net on a non-default rule
costs it several tracks a cell on M6 and M7, and the maze routing that
removes overflow still took M4 for it. A trial on the same clock stage with
the rule taken off the 26 trunk nets for the global route (same layers,
adjustment and options) needed 12 extra iterations and 18.7 minutes, left
no overflow, and kept every trunk net on M6 and M7 (table above; the
lengths on M5 are single steps beside a pin). A second trial, with the rule
on and without the resistance-aware layer assignment, was stopped at its
23rd extra iteration to free its memory for the next run.

Detailed routing of s7a was stopped by hand in its first iteration (58,879
violations at iteration 0), since its guides ran the trunk on M4 beside the
patch as in the stalled first attempt. Commit d854936 takes the rule off
every net that has one while the global routing stage runs, puts it back
before the stage is saved, and reports the trunk guides below M6 beyond one
routing cell; the detailed router draws the wide wires inside the guides.

Second global routes, s7b
-------------------------

The global routing stage of commit d854936 took 5,686 s. With the rule off,
its first global route needed 12 extra iterations and 17.5 minutes and left
no overflow, as in the trial. Repair on the global routes inserted 1,275
buffers in 672 nets for slew and took setup from -87.0 to -4.7 ps, and after
hold repair the stage ended at -21.5 ps (TNS -0.34 ns) and -6.0 ps of hold at
FF. It reports 89.5 um of trunk guides below M6 beyond one routing cell,
against 124.3 um in s7a: the trunk stayed on M6 and M7 in the first global
route, and the incremental route after the repair took short steps on M4
again, 13.7 um of them on ``clk_spine1_out`` at y 253.7 um (x 54 to 79 um)
and 21.7 um on ``clk_spine1_sram_out``. Why the incremental route touched
the trunk nets, whose buffers did not move, was not traced.

The clock reads later than in s7a, since the flow's estimate now times the
trunk at the minimum width while the rule is off:

.. csv-table::
   :header: "Global routes", "clk at SS: earliest / mean / latest (ps)", "axi_clk at SS, latest (ps)", "bank 0 SRAM lead at FF (ps)"
   :widths: 18, 34, 22, 22

   s7a (rule on), 252.8 / 302.8 / 329.4, 294.9, 5.1
   s7b (rule off), 312.8 / 370.8 / 395.3, 357.5, 53.6

Sign-off's extraction gives the wide trunk wires the minimum-width
resistance (pending ``clock_insertion`` row), so s7b's estimate is the one
nearer to what extraction will read: s5's routed database read 395.4 ps at
the latest register extracted against 335.0 ps on its global routes. The
repair on s7b's global routes therefore worked against a clock close to the
extracted one. Detailed routing of s7b was started and then stopped by hand
before its first count, since it could not end within the session; the
clone keeps s7b's global routes for the next start.

The two shorts of s6
--------------------

Sign-off's lvs check on s6's final database found two shorts that the
detailed router had not reported (:doc:`s6_fixed_clock_reroute`). A
session on s6's databases with each net's wire and pin shapes locates both:

- ``clknet_leaf_15_clk_tap_10_out_regs`` to ``net34159``: the routing stage
  of the repair moved the flop ``u_sched.dependency.src_x_q[10][3]`` by one
  site (12.690 to 12.744 um) off a router window edge. Its SE pin bar on M2
  (net ``net34159``) then overlapped the end of the fixed leaf wire on M2 at
  y 297.486 um by 5 nm. Both shapes were fixed, the pin by its cell and the
  wire by the repair's hold on clock wires, and the router does not check
  one fixed shape against another.
- ``_104780_`` to ``clk_quarter_2_out``: a via of ``_104780_`` stands 21 nm
  from the 0.16 um M7 wire (and the M6 wire) of the trunk net, less than the
  layer's spacing, and no instance of either net moved. The router treated
  the fixed trunk wire as if it had the minimum width.

The routing stage of the repair stage now holds only the 26 trunk nets on the
wide-wire rule (commit 1ecd1c7): it puts an obstruction over each of their
M6 and M7 shapes, grown by the layer's spacing, for the time the router
runs, and locks every instance that a move of up to four sites could bring
within 100 nm of their shapes on M1 to M3 before it moves instances off the
window edges. The leaf nets stay routed, so that the router sees them beside
the moved pins. On s6's repaired database this holds 26 nets, locks 403
instances, places 929 obstructions and moves 1,076 of the 1,197 instances
within 40 nm of an edge (1,081 before). Run s8 then routed s6's repaired
database with these holds: no router violation, and sign-off's lvs check
passes (:doc:`s8_trunk_obstructions`).
