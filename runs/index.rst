Runs
====

Every run that decided something has a record beside this page. Slack is at
the SS corner (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty, scan flops
and clock gates, and ideal clocks until the clock tree exists. Areas are
standard-cell area without macros. Hold, overflow and DRC columns stay empty
until the stage that measures them has run.

.. csv-table::
   :header: Run, Record, Stage reached, WNS (ps), TNS (ns), Hold (ps), Overflow, DRC, Cells, Cell area (um2)
   :widths: 5, 22, 12, 8, 8, 8, 8, 6, 9, 10

   p1, :doc:`p1_p2_first_placement`, placement, -178, n/a, , , , "120,941 (synthesis)", n/a
   p2, :doc:`p1_p2_first_placement`, placement, -105.1, -43.2, , "0.194 (placer)", , "109,400", "15,647"
   p3, :doc:`p3_registered_sram_inputs`, placement, -127.4, -194.5, , "0.194 (placer)", , "117,101", n/a
   p4, :doc:`p4_scheduler_stages`, placement, -71.0, -2.26, , "0.193 (placer)", , "111,862", n/a
   c1, :doc:`c1_first_clock_tree`, global route, -593, -763, -93 (FF), 0, , "124,115", "16,998"
   p5, :doc:`p5_select_retire`, placement, -32.1, -0.89, , "0.193 (placer)", , "115,861", n/a
   c2, :doc:`c2_clock_tree_current_rtl`, clock tree, -120.1, -64.5, -176.8 (FF), , , "138,464", "19,391"
   c3, :doc:`c3_hand_trunk`, global route, -397, -371, -266 (FF), 0, , "126,854", "18,586"
   c4, :doc:`c4_sram_twins`, global route, -118, -27.0, -2.1 (FF), 0, , "125,373", "18,480"
   s1, :doc:`s1_first_signoff`, GDS and sign-off, -444.2, -360.4, "-266.0 (SS), -234.5 (FF)", 0, 0 (router), "126,854", "18,586"
   g1, :doc:`g1_grid_pitch`, power grid on the s1 placement (drop estimate), , , , , , , 
   c5, :doc:`c5_trunk_rule`, global route after repair, -20.2, -0.64, +7.0 (FF), 0, , "125,676", "18,502"
   s2, :doc:`s2_frozen_rtl`, detailed route (not clean), -27.3 (global route), -0.34, +3.9 (FF), 0, "304 after 10 iterations", "130,665", "19,138"
   w1, :doc:`w1_workload_slots`, bench only (slot policy after freeze), , , , , , , 
   p6, :doc:`s2_frozen_rtl`, "placement (CI rehearsal of c462312)", -14.0, -0.11, , "0.194 (placer)", , "121,012", "18,015"
   r1, :doc:`r1_constant_registers`, "placement (test suite of f9a0ded, RTL change after freeze)", -24.4, -0.89, , "0.194 (placer)", , "121,021", "18,010"
   v1, :doc:`v1_views_s1`, "hand-off views of s1, read back", -444.2, -360.1, "-266.0 (SS), -234.5 (FF)", , , "126,854", 
   s3, :doc:`s3_closure`, "final database, extracted after the repair stage", -34.5, -1.06, "-14.8 (SS), -9.8 (FF)", 0, 0 (router), "1,149,302 with fillers", 
   s4, :doc:`s3_closure`, "clock tree (port windows of c56c447 on s3's placement)", -171.7, -17.6, +5.6 (FF), , , "129,041", "19,011"
   w2, :doc:`w2_commands_in_flight`, "bench only, on the branch inflight (not in main)", , , , , , "127,587 (synthesis)", 
   v2, :doc:`v2_views_s3`, "hand-off views of s3, read-back failed on an open clock trunk net", -34.5, -1.06, "+0.9 (SS), -9.8 (FF)", , , "130,291 (netlist)", 
   c6, :doc:`s5_trunk_centres`, "clock tree on s3's placement (trial, tree only)", , , , , , , 
   c7, :doc:`s5_trunk_centres`, "clock tree on s3's placement (trial, tree only)", , , , , , , 
   c8, :doc:`s5_trunk_centres`, "clock tree on s3's placement (trial, tree only)", , , , , , , 
   s5, :doc:`s5_trunk_centres`, "detailed route, extracted; repair stage stopped in detailed routing (DRT-1231)", -97.9, -11.95, "-4.6 (SS), -18.9 (FF)", 0, 0 (router), "129,606", "19,047"
   s5r, :doc:`s5_repair_retry`, "final database, extracted after the second repair stage (third routing attempt)", -110.4, -4.93, "-30.7 (SS), -15.1 (FF)", 0, 0 (router), "1,144,566 with fillers", 
   s6, :doc:`s6_fixed_clock_reroute`, "final database, extracted, after the repair with the clock wires held (on s5's routed database)", -88.8, -2.76, "-8.0 (SS), -16.8 (FF)", 0, 2 (router), "1,144,557 with fillers", 
   c9, :doc:`s5_trunk_centres`, "clock tree on s5's placement (trial, tree only)", , , , , , , 
   c10, :doc:`c10_sram_clock_delay`, "clock tree (release run, fresh clone of 7311b81)", -116.8, -12.51, +1.4 (FF), , , "127,212", "18,872"
   c10g, :doc:`c10_sram_clock_delay`, "global route after repair (release run, e68821b)", -16.1, -0.10, -1.2 (FF), 0, , "127,551", "18,898"
   c10r, :doc:`c10_sram_clock_delay`, "detailed route (release run, ab9e0ad), stopped by hand in iteration 20", , , , , 163 (router), , 
   s7a, :doc:`s7_trunk_layers`, "global route after repair (release run, 9aff63d); detailed route stopped by hand in iteration 1", -30.0, -0.15, -2.1 (FF), 0, , "129,283", "19,266"
   s7b, :doc:`s7_trunk_layers`, "global route after repair (release run, d854936, trunk rule off while routing globally); detailed route not yet run", -21.5, -0.34, -6.0 (FF), 0, , "129,183", "19,186"
   s8, :doc:`s8_trunk_obstructions`, "final database, extracted, after routing s6's repair again with the trunk under obstructions (1ecd1c7)", -92.4, -2.54, "-4.2 (SS), -12.9 (FF)", 0, 0 (router), "1,144,593 with fillers", 
   s8e, :doc:`s8_trunk_obstructions`, "final database, extracted, after the hold ECO stage (1983c5e) on s8's repaired database", -92.4, -2.55, "+16.1 (SS), +10.4 (FF)", 0, 0 (router), , 
   s10, :doc:`s10_release_run`, "final database, extracted, and whole sign-off run (release run from a fresh clone; route at fe35e15, repair, routing of its changes, timing ECO and final at 8ee88e3; sign-off at 1cd2d44: SIGNOFF FAIL, 25 passed, clocks failed, electrical and goals open; --release at decb921: SIGNOFF FAIL, 26 passed, clocks, electrical and goals failed)", +1.3, 0, "+15.5 (SS), +9.5 (FF); sign-off +9.5", "2 tracks (repair's incremental route)", 0 (router), "1,142,937 with fillers; 130,870 without", "19,312.7 (sign-off)"
   e1, :doc:`e1_timing_eco`, "threshold swaps on s8e's final database (trial, fresh timing)", -11.2, -0.04, "+16.1 (SS), +10.4 (FF)", , , , 
   e2, :doc:`e1_timing_eco`, "ECO stage edits on s8's repaired database up to global routes (trial, 81bea8d)", -11.1, , +10.4 (FF), 0, , , 
   e3, :doc:`e1_timing_eco`, "size-up after the swaps on e2's database (trial)", "met (0 failing)", 0, +10.4 (FF), , , , 
   e4, :doc:`e4_eco_next_trial`, "ECO stage of branch next on s10's repaired database (trial): edits done, detailed routing not finished (three starts stopped for memory, the fourth not converging at 1,857 violations)", -11.9 (stage's view), , +10.1 (stage's view), 0, "1,857 after 13 passes", , 
   w4, :doc:`w4_backlog_use`, "bench and model only (backlog use, no RTL change)", , , , , , , 
   s11, :doc:`s11_evict_hold_layout`, "detailed route, extracted (layout of the evict hold fix and the denser M7 grid, b2ce241; route at f86fdaf); repair stage at 560f3b2 met setup on the extracted parasitics (+0.03 ps); routing of its changes unfinished: stalled near 100 violations with the kept wires, and at 7 then rising again with every net routed again (5bc7c43), in one box of the dependency engine; sign-off ir check on the routed database: 2.48% VDD, 2.35% VSS at SS", -97.2, -8.81, -6.2 (FF), 0, 0 (router), "130,013 (after the repair stage)", "19,263.8 (after the repair stage)"
   s12, :doc:`s12_dependency_density`, "repair stage and the routing of its changes, no router violation (evict hold mend, dependency engine held to 65%, 5e36835); repair stage left -30.9 ps at SS on 17 endpoints; ECO stage not run", -108.1 (extracted after routing), -10.07, -38.1 (FF), 0, 0 (router), "133,673 (after the repair stage)", "19,558.3 (after the repair stage)"
   s13, :doc:`s13_rebuild`, "final database, flow's reports in the functional mode (s12's inputs built again from synthesis, 875aac1; global routes differ from s12's); ECO met setup; 3 pins over slew at SS; views read back; sign-off ir check 2.50% VDD, 2.37% VSS at SS; whole sign-off not run", +3.5, 0.0, "+11.8 (SS), +8.8 (FF)", 0, 0 (router), "1,134,755 with fillers", 
   s14, :doc:`s14_eco_route`, "global routes (s13's inputs built again from synthesis at 0844a97, the same as 61d22f3 up to the repair stage; s13's figures to the cell); the ECO's routing now a stage of its own with retries after DRT-1231 (61d22f3), run up to its router on a copy of this database; detailed routing unfinished (s13's counts through iteration 2)", -51.2, -1.71, -53.7 (FF), 0, , "130,498", "19,324.4"
   s15, :doc:`s15_clock_insertion`, "global routes (the current flow built again from synthesis at 155b5d6, s13's figures to the cell); clock latency traced by tap with ``make clock-paths`` on the clock tree stage; detailed routing unfinished", -51.2, -1.71, -53.7 (FF), 0, , "130,498", "19,324.4"
   c11, :doc:`s15_clock_insertion`, "clock tree on s15's placement (five trials, tree only, placement estimates)", , , , , , , 
