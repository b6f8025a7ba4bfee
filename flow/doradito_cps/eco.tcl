# Doradito-CPS ECO
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
if {![info exists ::env(ECO_SCRIPT)]} {
  error "set ECO_SCRIPT to the edit script of this ECO"
}
set ::clock_tree_built 1
load_corners route
set_propagated_clock [all_clocks]
source flow/doradito_cps/route_layers.tcl

# Annotate both corners with the routed parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# Apply the edits between incremental routes
# The edit script destroys the wires of every net whose pins it changes or moves, so that those nets are routed
# again.
remove_fillers
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

report_summary eco
save_stage eco
