# Doradito-CPS ECO
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
load_stage route

# Apply the ECO edits, given as a script by the caller
if {![info exists ::env(ECO_SCRIPT)]} {
  error "set ECO_SCRIPT to the edit script of this ECO"
}
set_propagated_clock [all_clocks]
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
global_connect
save_stage eco
