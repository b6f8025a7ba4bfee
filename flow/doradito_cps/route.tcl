# Doradito-CPS detailed routing
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
source flow/doradito_cps/nudge.tcl
set ::clock_tree_built 1
load_corners route_global
set_propagated_clock [all_clocks]
source flow/doradito_cps/route_layers.tcl

# Route in detail
# After a stop on a pin with no access point inside a worker's window (DRT-1231), flow/lib/route_attempts.sh
# runs this stage again with the next seed and the stopping instances to move.
set seed $::env(ROUTE_SEED)
nudge_instances $::env(ROUTE_NUDGES)
puts "Route: seed $seed for the order of nets"
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1 -or_seed $seed
write_db $build_dir/route_detailed.odb

# Fill the rows
# Decaps carry metal that can crowd the routed wires, so only plain fillers go in after routing.
# Each flavour needs fillers of its own implant beside it.
filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

report_summary route
save_stage route
