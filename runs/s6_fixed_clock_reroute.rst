Repair with the clock wires held, s6
=====================================

Run s6 repeats the repair stage and its detailed routing on run s5's routed
database, with the repair stage of commit ddb7ac8 and the routing of commit
09600d2, to find out whether the damage
that s5's repair did to the clock tree, the worst slack and hold, and the
open in a clock trunk net came from the router rewriting nets that the
repair never touched.

What s5's repair did to the clock
---------------------------------

Run s5's final database reads the latest ``clk`` register at 434.7 ps at SS,
against 395.4 ps on the routed database before the repair
(:doc:`s5_repair_retry`). A session with the SS views alone and each
database's own extracted parasitics gives the arrival at every one of the
21,295 ``clk`` register clock pins. Every one of them arrives later on the
final database, by 6.8 to 39.8 ps (19.2 ps on average), and the trunk shows
where:

.. csv-table::
   :header: "Pin (SS, func)", "Routed (ps)", "Final (ps)", "Later by (ps)"
   :widths: 34, 14, 14, 14

   clk_spine0/A, 19.7, 23.8, 4.1
   clk_spine1/Y, 130.1, 135.3, 5.2
   clk_quarter_0/Y, 193.2, 202.2, 9.0
   clk_quarter_2/Y, 207.8, 229.4, 21.6
   clk_tap_2/Y, 279.3, 308.2, 28.9
   clk_tap_3/Y, 277.7, 311.9, 34.3
   clk_tap_11/Y, 248.0, 271.4, 23.4

None of these buffers moved or changed. Yet 599 of the 2,117 clock nets
have another wire in the repaired database than in the routed one. The
repair stage itself dropped 36 of them. Its routing stage dropped the wires
of 460 more, the leaf nets of the 558 flops that it moved off router window
edges before routing (:doc:`s5_repair_retry`), and routed them again. The
other 103 were rewritten by the detailed router without any change on their
pins, the trunk net ``clk_quarter_0_out`` among them (263.4 um of wire
before, 277.3 um after). The router rips up and routes again the nets
around each violation it works on, clock nets included, and has no timing
view of what it rewrites.

The worst setup path of the final database (-110.4 ps, into bank 4's
``captured_word[61]`` from ``skid_full``) reads -58.4 ps on the routed
database: its launching clock arrives 37.8 ps later (``clk_tap_3/Y`` 90.1 to
117.0 ps), the data 32.6 ps later, the capturing clock 17.5 ps later. The
worst hold misses at SS (-30.7 ps) are bank read data into
``captured_word``, whose clock came later while the SRAM clock stayed put.

The open in ``clk_tap_11_out``
------------------------------

Sign-off's lvs check on s5's final database, started at the end of the last
run and read in this one, finds one open among 134,800 nets::

   FAIL  lvs          6 of 7 items passed, 356 s
           fail opens: 1 of 134800 nets open: clk_tap_11_out (clkbuf_3_0__f_clk_tap_11_out/A on M1 at 63.648 263.754 um does not reach clk_tap_11/Y)

The DEF of the final database shows the branch to
``clkbuf_3_0__f_clk_tap_11_out`` climbing from its pin to M6 and through a
via to M7 at (63.696, 266.128) um, where the M7 wire has no length, while
the trunk's M7 wire that it should meet starts at (63.696, 269.456) um. The
routed and the repaired-but-not-yet-routed databases have that branch on
another path. The open on ``clk_quarter_2_out`` in s3's final database
(:doc:`v2_views_s3`) arose the same way. The router reported no violation
either time, since it checks no connectivity.

Changes
-------

* While the repair stage's detailed router runs, every clock net that keeps
  its wire is held fixed (``flow/doradito_cps/wire_types.tcl``, commit
  17ea370). The router treats a net whose wire starts with a FIXED path as
  fixed (OpenROAD detailed router, ``io::Parser::setNets``) and neither rips
  it up nor writes it back, so it routes the changed nets around the tree.
  Each wire is encoded again with the same shapes and only the wire type
  changed, and routed again after the router ends; on s5's repaired database,
  a round trip of every tenth of its 124,304 wired nets gives back the same
  encoding for all 12,430. Clock nets whose wires the stage dropped (leaf nets
  of flops moved off a window edge) are routed as before.
* Tried and taken back: an instance near a router window edge whose nets
  all kept their wires was held in place with those nets fixed, in place of
  being moved (commit ddb7ac8), since all four pins that stopped s5's
  routing attempts were on nets that still had their wires. On s6 that held
  543 instances (2,706 nets fixed) and moved 66, where s5 moved 558. The
  first attempt passed iteration 0 with 28,162 violations and iteration 1
  with 2,841, and stopped in the next on the same pin as s5's first::

     [ERROR DRT-1231] Pin u_datapath.g_bank\[1\].u_bank.captured_word\[65\]$_DFF_P_/D does not have access point

  That flop was one of the held ones, so a fixed net does not spare its pins
  the router's access check. The second attempt then stopped at once, since
  the held flop could not be moved while locked (ODB-0359). Commit 09600d2
  moves every such instance again, as s5's third attempt did, and keeps only
  the clock nets fixed.
* The repair stage locks every cell whose footprint and place did not change
  while it legalises, so that only new and resized cells move (commit
  17ea370). It also drops the wires of the nets that a kept cell's pin left
  or joined (a pin swap, the loads of a removed buffer), which a comparison
  of footprints alone missed. A first trial dropped every net of such a cell
  and so took the clock net off each flop behind a new hold buffer: 894 clock
  nets had no wire after it, against 36 in s5. Commit ddb7ac8 drops only the
  nets whose pins changed, and the trial's databases were thrown away.
* The repair stage takes out SRAM clock delay buffers where the extracted
  lead at FF falls short of 60 ps (see below).

SRAM clock delay on the extracted routes
----------------------------------------

The clock stage of commit 7311b81 puts delay buffers in front of an SRAM
clock that leads its launching registers by more than 100 ps at FF on the
placement estimates. In the release run (c10g, :doc:`c10_sram_clock_delay`)
bank 0 then led by 2.5 ps at FF on the global routes, since those estimates
put the registers later than the routes do. The repair stage now measures
each SRAM's lead on the extracted routes and takes out the delay buffers
nearest the SRAM until their delays at FF make up the shortfall to 60 ps.
Tried in a session of its own on the release run's global routes (with
their estimates in place of extraction), it plans to take out five of bank
0's eight delay buffers, ``u_macro_delay7`` down to ``u_macro_delay3``, for
62.4 ps at FF. The count in that session's message read 0, through a
bracket in the name used as a pattern, and is counted directly since. The same session finds the payload SRAM at 46.3 ps and bank 1 at 51.0 ps
there, with no delay buffer to take out. s5's clock stage predates the delay
buffers, so s6 exercises only the measurement.

Repair stage of s6
------------------

The second trial ran the repair stage of commit ddb7ac8 on s5's routed
database (make at 8 threads, 1,625 s for the stage with 93 s of extraction,
against 8,578 s for s5's). The repair's own figures equal s5's to the
digit, as they should on the same database: setup -97.9 ps to -4.1 ps
(151 cells resized, 24 buffers, 5 pin swaps), 632 hold buffers for 1,686
endpoints at FF. What changed is what it hands to the router::

   Repair: 129563 cells locked for legalisation
   Repair: 4422 nets to route again

.. csv-table::
   :header: Repair stage on s5's routed database, s5 (second start), s6
   :widths: 50, 18, 18

   Cells legalised, all, "2,357 (at most 35.9 um)"
   Nets to route again, "9,761", "4,422"
   Clock nets without a wire after the stage, 36, 0
   "Stage time, extraction included", "8,578 s", "1,625 s"

About 1 h 30 min of s5's stage went into ``global_route -end_incremental``.
The first trial, with the cells locked as well but 10,059 nets to route
again, took 1,610 s, so the lock and not the number of nets made the
difference. Why cells shifted by the free legalisation slowed the global
router down was not traced, and the step's own time was not logged.

Detailed routing of s6
----------------------

The routing stage of commit 09600d2 (every instance within 20 nm of a
window edge moved, then every clock net that keeps its wire fixed) moved
555 of 616 such instances and fixed 1,654 clock nets. Its first attempt
(seed 1) started from 40,510 violations, came to 4,426 after the first
iteration, and stopped in the next::

   [ERROR DRT-1231] Pin u_datapath.g_bank\[3\].u_bank.skid_word\[187\]$_DFF_P_/D does not have access point

That flop's D bar spans x = 84.902 to 85.054 um, across the window edge at
84.930 um, 28 nm on one side: outside the 20 nm that the scan looks for. The
stage now moves the instances within 40 nm of an edge (commit 8b2a308, in
its present form ffd7d60):
1,202 on s6's repaired database, of which 1,081 find a free site. s6 did not
run with that scan.

The second attempt (seed 2, that flop moved as well, 556 instances moved,
1,653 clock nets fixed) passed the iteration where the first had stopped and
came down to 2 violations after its eleventh iteration::

   [INFO DRT-0199]   Number of violations = 40527.
   [INFO DRT-0199]   Number of violations = 4450.
   [INFO DRT-0199]   Number of violations = 2471.
   ...
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 2.

Those two held to the router's last iteration. Both are M2 spacing between
an input pin of bank 5's SRAM and the repaired net ``net42463``, at x =
147.94 um and y = 154.16 and 159.56 um, so the routed database carries two
router violations. The stage took 5,676 s for both attempts. It saved
``repair.odb`` and then exited with an error (``can't read "moved"``): the
40 nm scan had been written into its script while the attempt ran, and the
error names a variable that only the new text has, so OpenROAD went on
reading the edited file past the end of the text it had started with.
Nothing was run on the database after the save, and the final stage ran on
it with make told to take it as built.

Final database of s6
--------------------

The final stage (flow of commit 09600d2 in the s6 work tree, 447 s for the
functional session) extracted the routed database. The flow's final report
against s5's, both from the same routed database of s5 (func mode):

.. csv-table::
   :header: "func mode", "s5 routed, before repair", "s5 final", "s6 final"
   :widths: 40, 20, 20, 20

   "Setup at SS (ps)", -97.9, -110.4, -88.8
   "Setup TNS at SS (ns)", -11.95, -4.93, -2.76
   "Hold at SS / FF (ps)", -4.6 / -18.9, -30.7 / -15.1, -8.0 / -16.8
   "clk at SS: earliest / mean / latest (ps)", 287.2 / 344.5 / 395.4, 298.8 / 363.7 / 434.7, 292.1 / 350.9 / 406.5
   "clk at FF: latest (ps)", 289.7, 323.3, 299.8
   "axi_clk at SS: latest (ps)", 345.0, 356.3, 353.8
   "SRAM leads at FF (ps)", , 56.6 to 113.0, 56.4 to 115.4
   "Pins over their slew limit at SS", , 227, 188
   Router violations, 0, 0, 2

Holding the clock wires took back 28 of the 39 ps that s5's repair had added
at the latest ``clk`` register, and the worst setup slack is now better than
before the repair. The 11.1 ps still added there were not traced; the
leaf nets that the moves off window edges drop and route again (about 460)
and the coupling of the new wires are the candidates. The hold misses left
are one scan input (bank 5's ``write_data[4]`` SI, -8.0 ps at SS and
-16.8 ps at FF) and one more at FF (-3.3 ps); the worst setup endpoints are
the dependency engine's ``grant_q`` registers (-88.8 ps).

Sign-off's lvs check on the final database (``signoff run
signoff/doradito_cps.toml --only lvs`` in the s6 work tree) finds no open,
and two shorts, each between a signal net and a clock net that the router
held fixed::

   FAIL  lvs          6 of 7 items passed, 312 s
           fail shorts: 2 shorts: _104780_ to clk_quarter_2_out, clknet_leaf_15_clk_tap_10_out_regs to net34159

The router reported neither; its two violations are elsewhere. A later
session traced both on the layout (:doc:`s7_trunk_layers`): a flop moved by
one site off a window edge put its SE pin bar 5 nm over the end of a fixed
leaf wire, and a via of ``_104780_`` stands 21 nm from the 0.16 um M7 wire
of the fixed trunk net, which the router treated as if it had the minimum
width. Holding every clock wire fixed therefore traded the router's opens
for shorts that only sign-off sees.

Sign-off's slack and electrical checks on the final database (``signoff run
signoff/doradito_cps.toml --only clocks,slack,electrical`` in the s6 work
tree, a later session) agree with the flow's report::

   OPEN  electrical   7 of 13 items passed, 2154 s
           fail slew/func/SS: 188 pins over; worst _165696_/A2 0.5511 ns (at most 0.32), _162624_/A2 0.5509 ns (at most 0.32)
           fail slew/func/TT: 71 pins over; worst _165696_/A2 0.548 ns (at most 0.32), _162624_/A2 0.5478 ns (at most 0.32)
           fail slew/func/FF: 69 pins over; worst _165696_/A2 0.5559 ns (at most 0.32), _162624_/A2 0.5557 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 2156 s
           fail setup/func/SS: -0.088844 ns (at least 0), u_sched.dependency.grant_normal_q$_SDFF_PP0_/QN to u_sched.dependency.grant_q[10]$_SDFF_PP0_/D; 186 of 46427 endpoints miss, by 2.762 ns in all
           fail hold/func/SS: -0.007985 ns (at least 0), u_datapath.g_bank[7].u_bank.captured_word[63]$_DFF_P_/QN to u_datapath.g_bank[5].u_bank.u_memory.write_data[4]$_DFF_P_/SI; 1 of 46425 endpoints miss
           fail hold/func/FF: -0.016837 ns (at least 0), (same path); 2 of 46425 endpoints miss, by 0.02013 ns in all

(the shift mode reads the same; the pending reasons that sign-off appends
are left out). The clocks check of the same run, the first on a layout since
s1, passes 15 of its 16 items::

   OPEN  clocks       15 of 16 items passed, 6114 s
           fail port_skew/func/SS/clk: 0.05883 ns (at most 0.05), u_datapath.u_return.capture_data[11]$_DFF_P_/CLK at 0.2921, mean 0.3509; 13 of 1478 port registers over

Port skew on ``clk`` is 46.3 ps at TT and 40.6 ps at FF, and 7.9 ps on
``axi_clk`` at SS; the clock pin slew is 51.4 ps at TT against 60 ps (s1:
156 ps of port skew and 72 ps of slew). The 13 registers over the bar are
early ones of the return FIFO's ``capture_data``. The worst setup path spends 279 ps from the 32-load
repeater ``place23663`` at (53.5, 252.7) um through the wire to
``place23661`` (BUFx2) 36 um to the north and that buffer's nine loads
(21.4 fF): the select fan-out of the dependency engine's grant logic, whose
AO221 and OR4 cells stand at x 69 um, y 288 to 292 um.

.. image:: runs_s6_final.png
   :width: 320
   :alt: Final layout of run s6

.. image:: runs_s6_clock.png
   :width: 320
   :alt: Clock nets of run s6's final database

Not done
--------

* The two shorts above are traced in :doc:`s7_trunk_layers`, whose repair
  stage holds only the trunk, under obstructions; that stage had not run on
  a database when this record was last changed.
* The two router violations at bank 5's SRAM pins were not mended.
* Sign-off's routing, power and ir checks on s6's final database were
  stopped by the end of the session that started them, and were not run
  again.
* The SRAM delay-buffer step has only measured leads; no routed database
  with delay buffers has been through it.
* The 40 nm scan (commits 8b2a308, ffd7d60) has not run in a routing stage.

