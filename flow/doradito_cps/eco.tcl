# Doradito-CPS hold ECO on the routed and repaired database
# The repair stage repairs hold on the routed database before its changed nets are routed, and that routing moves
# some clocks again: run s8's final database missed hold at two scan inputs (-12.9 ps at FF on bank 5's
# write_data[4] SI, behind 45 ps of clock skew). This stage times the repaired database on its own extracted
# parasitics, buffers the hold misses, and routes only the nets that the buffers changed, with the trunk held.
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
source flow/doradito_cps/edits.tcl
source flow/doradito_cps/wire_types.tcl
set ::clock_tree_built 1
load_corners repair
set_propagated_clock [all_clocks]
source flow/doradito_cps/route_layers.tcl

# Time the repaired database on its extracted parasitics, with the scan enable free as in the repair stage
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/repair_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
set hold_before [sta::worst_slack -min]
puts [format "ECO: worst hold slack %.1f ps before" $hold_before]

# Buffer the hold misses
set cells [note_cells]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 10
read_constraints
legalise_changed $cells
set changed [drop_changed_wires $cells]
puts "ECO: $changed nets to route again"
global_route -end_incremental -resistance_aware

# Route the changed nets with the trunk held
if {$changed > 0} {
  set trunk_nets [trunk_nets_with_wires]
  set obstructions [hold_wires $trunk_nets]
  set_thread_count $threads
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  release_wires $trunk_nets $obstructions
}
filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

report_summary eco
save_stage eco
