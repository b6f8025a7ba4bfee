# Doradito-CPS routed parasitics
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
# The routing stage by default, or the stage that EXTRACT_STAGE names
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "route"}]
load_corners $stage

# Extract the routed wires
# The kit has one extraction rule set, so the slow and fast files hold the same values. The database is not
# written, since extraction drops the router's patches from it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build_dir/${stage}_$corner.spef
}
file delete -force $design_name.totCap
