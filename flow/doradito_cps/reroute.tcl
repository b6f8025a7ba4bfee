# Doradito-CPS detailed routing of the nets that the repair stage changed
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
source flow/doradito_cps/nudge.tcl
source flow/doradito_cps/wire_types.tcl
set ::clock_tree_built 1
load_corners repair_global
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route the changed nets and fill again
# The router keeps the wires of the nets that the repair left alone and routes the others. After a stop on a pin
# with no access point inside a worker's window (DRT-1231), flow/lib/route_attempts.sh runs this stage again
# with the next seed and the stopping instances to move. Run s5 stopped in its third iteration on the same two
# pins with no seed and with seed 1.
set seed $::env(ROUTE_SEED)
set block [ord::get_db_block]

# Hold the routed nets at window edges, and move the instances whose unrouted nets reach one
# All four pins that stopped run s5's attempts were on nets that still had their wires, which the router had
# ripped up. A fixed net is neither ripped up nor routed, so an instance near a window edge whose nets all keep
# their wires stays in place with those nets fixed. The others, and the instances of pins that stopped an earlier
# attempt, move as the route stage's do. In s5, moving all 558 instances dropped the wires of 460 clock leaf nets.
set fixed_nets {}
set held {}
set grid [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid 1] - [lindex $grid 0]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {![near_window_edge $inst 0 [expr {7 * $gcell}] [expr {[lindex $grid 0] + 2 * $gcell}] 20]} continue
  set nets {}
  set unrouted 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend nets $net
    if {[$net getWire] eq "NULL"} { set unrouted 1 }
  }
  if {$unrouted} continue
  foreach net $nets {
    if {[set_wire_type $net FIXED]} { lappend fixed_nets $net }
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "Reroute: [llength $held] instances near a window edge held in place, [llength $fixed_nets] nets fixed"
nudge_instances $::env(ROUTE_NUDGES)
foreach inst $held { $inst setPlacementStatus PLACED }

# Keep the clock wires as they are
# In runs s3 and s5 the router rewrote a clock trunk net that the repair had not touched, with zero violations,
# and left a gap in it (clk_quarter_2_out on M6, clk_tap_11_out on M7). Every clock net that keeps its wire is
# fixed while the router runs, so that it routes the other nets around the tree.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [set_wire_type $net FIXED]} {
    lappend fixed_nets $net
    incr clock_nets
  }
}
puts "Reroute: $clock_nets clock nets fixed"

puts "Reroute: seed $seed for the order of nets"
set_thread_count $threads
detailed_route -output_drc $build_dir/repair_drc.rpt -verbose 1 -or_seed $seed
foreach net [lsort -unique $fixed_nets] {
  if {[$net getWire] ne "NULL"} { set_wire_type $net ROUTED }
}
filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

report_summary repair
save_stage repair
