# Doradito-CPS detailed routing of the nets that the repair stage changed
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
set ::clock_tree_built 1
load_corners repair_global
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route the changed nets and fill again
# The router keeps the wires of the nets that the repair left alone and routes the others. Its order of nets
# to repair comes from a seed, which flow/lib/route_attempts.sh sets for each attempt: in run s5 the router
# stopped in its third iteration on a pin whose access points all lay outside one worker's window
# ([ERROR DRT-1231] ... does not have access point), so a stop there is tried again with the next seed.
set seed $::env(ROUTE_SEED)
puts "Reroute: seed $seed for the order of nets"
set_thread_count $threads
detailed_route -output_drc $build_dir/repair_drc.rpt -verbose 1 -or_seed $seed
filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

report_summary repair
save_stage repair
