# Doradito-CPS placement
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
load_stage pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Leave the scan enable free
# Repair then buffers its net and times the shift paths, which the constraints turn off in functional mode.
unset_case_analysis [get_ports $scan_enable_port]

# Spread cells with the pins held, then place the pins by connectivity
global_placement -skip_io -density $place_density
source flow/doradito_cps/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains in placement order
stitch_scan_chains $scan_chains $scan_domains $scan_enable_port $scan_in_port $scan_out_port $build_dir/scan_chains.txt
write_db $build_dir/place_global.odb

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize and connect the supplies of new cells
# The legalizer treats the partial blockages of the channels and the dependency engine as full ones, so they are
# removed once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing at placement
estimate_parasitics -placement
report_summary place
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/place_paths.rpt
save_stage place

# Save a picture of the placed design
save_image -resolution 0.2 $build_dir/place.png
