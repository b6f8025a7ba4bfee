# Doradito-CPS routing
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
load_stage cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally, then repair antennas and timing on the routed estimate
global_route -congestion_report_file $build_dir/congestion.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
save_stage route
