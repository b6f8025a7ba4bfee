# Doradito-CPS detailed routing of the nets that the ECO changed
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
source flow/doradito_cps/nudge.tcl
source flow/doradito_cps/wire_types.tcl
set ::clock_tree_built 1
load_corners eco_global
set_propagated_clock [all_clocks]
source flow/doradito_cps/route_layers.tcl

# Route the changed nets with every other wire kept
# The router can stop here on a pin with no access point inside a worker's window (DRT-1231), on kept wires as on
# new ones, so after such a stop flow/lib/route_attempts.sh runs this stage again from the same database with the
# next seed and the stopping instances listed.
set seed $::env(ROUTE_SEED)
set block [ord::get_db_block]
set trunk_nets [trunk_nets_with_wires]
set locked [lock_beside_wires $trunk_nets {M1 M2 M3} 4 100]

# Drop the wires of the instances that stopped an earlier attempt
# Their pins are routed again from the access points of this run, whether or not they can move. One on or beside
# a held trunk wire stays in place.
set listed {}
if {[file readable $::env(ROUTE_NUDGES)]} {
  set channel [open $::env(ROUTE_NUDGES)]
  set listed [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
}
set movable {}
foreach name $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO route: no instance $name" }
  set held [dict exists $locked $inst]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {$net in $trunk_nets} {
      set held 1
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  if {!$held} { lappend movable $name }
}
set channel [open $build_dir/eco_route_moves.txt w]
puts -nonewline $channel [join $movable \n]
close $channel
puts "ECO route: [llength $listed] instances listed by earlier attempts, [llength $movable] of them free to move"

# Move the listed instances, and the unrouted ones near a window edge, by a site or more
# An instance with a routed net stays in place unless listed, so that no kept wire is dropped for a move.
foreach inst [$block getInsts] {
  if {[dict exists $locked $inst] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    break
  }
}
nudge_instances $build_dir/eco_route_moves.txt 40
dict for {inst status} $locked { $inst setPlacementStatus $status }

# Route with the trunk held
set obstructions [hold_wires $trunk_nets]
puts "ECO route: seed $seed for the order of nets"
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1 -or_seed $seed
release_wires $trunk_nets $obstructions
filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

report_summary eco
save_stage eco
