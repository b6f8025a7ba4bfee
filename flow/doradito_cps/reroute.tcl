# Doradito-CPS detailed routing of the nets that the repair stage changed
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
source flow/doradito_cps/nudge.tcl
source flow/doradito_cps/wire_types.tcl
set ::clock_tree_built 1
load_corners repair_global
set_propagated_clock [all_clocks]
source flow/doradito_cps/route_layers.tcl

# Route every net again from its guides and fill again
# The router routes every net but the held trunk from the guides of the repair's incremental global routing.
# After a stop on a pin with no access point inside a worker's window (DRT-1231), flow/lib/route_attempts.sh runs
# this stage again with the next seed and the stopping instances to move. Run s5 stopped in its third iteration
# on the same two pins with no seed and with seed 1.
set seed $::env(ROUTE_SEED)
set block [ord::get_db_block]

# Hold the clock trunk as it is
# In runs s3 and s5 the router rewrote a trunk net that the repair had not touched, with zero violations, and
# left a gap in it (clk_quarter_2_out on M6, clk_tap_11_out on M7), so every trunk net on the wide-wire rule
# that keeps its wire is fixed while the router runs. Run s6 fixed every clock net, and sign-off's lvs then
# found two shorts that the router did not report: a moved flop's pin on a fixed leaf wire, and a via beside a
# wide trunk wire. The leaf nets stay routed here, so the router sees them beside the moved pins, and the trunk
# gets the obstructions and the locks of wire_types.tcl.
set trunk_nets [trunk_nets_with_wires]
set locked [lock_beside_wires $trunk_nets {M1 M2 M3} 4 100]
puts "Reroute: [llength $trunk_nets] trunk nets held, [dict size $locked] instances beside their cell-layer shapes locked"

# Move the instances whose pins could stop the router off the window edges
# The route stage moves those with a pin shape less than 20 nm across an edge. Run s6's first attempt here stopped
# on DRT-1231 at a D bar 28 nm across one, so this stage moves those within 40 nm (1,202 instances on s6's
# repaired database, against 616 within 20 nm). Holding such an instance in place with all its nets fixed, in
# place of moving it, did not help: s6 stopped on DRT-1231 at the D pin of a held flop.
nudge_instances $::env(ROUTE_NUDGES) 40
dict for {inst status} $locked { $inst setPlacementStatus $status }

set obstructions [hold_wires $trunk_nets]

# Drop the wires of every net but the held trunk's
# With the unchanged nets' wires kept, run s11's routing of the repair's changes fell to 197 violations after
# iteration 10 and then stalled near 100 from iteration 15 on, each iteration ending on one worker that ran alone
# for 31 to 55 minutes; it was stopped in iteration 18. A repeat at seed 2 gave the same counts after each of its
# first five iterations, so the seed does not change this router's course. The violations of those iterations lay
# mostly in the dependency engine (x 40 to 100 um, y 220 to 300 um), where the repair put 115 new cells and changed
# 70 among kept wires. The route stage, which routes every net from its global guides, met 0 violations after 22
# iterations on the same layout.
set kept_names [lmap net $trunk_nets { $net getName }]
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $kept_names} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr dropped
}
puts "Reroute: wires of $dropped nets dropped, [llength $kept_names] trunk nets kept"

puts "Reroute: seed $seed for the order of nets"
set_thread_count $::env(ROUTE_THREADS)
# The violations are written after every iteration (repair_drc.rpt-N.rpt), so that a slow tail can be located
# while the stage runs.
detailed_route -output_drc $build_dir/repair_drc.rpt -drc_report_iter_step 1 -verbose 1 -or_seed $seed
release_wires $trunk_nets $obstructions
filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

report_summary repair
save_stage repair
