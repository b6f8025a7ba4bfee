# Doradito-CPS global routing and repair on the global routes
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
set ::clock_tree_built 1
load_corners cts
set_propagated_clock [all_clocks]
source flow/doradito_cps/route_layers.tcl
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route the trunk without its wide-wire rule
# With the rule on, the global router needed 30 extra iterations to remove overflow and still ran 33.6 um of
# clk_spine1_out on M4 at the minimum width, outside the clock layers (run s7's first global routes, 41.6 min).
# Without it, a trial on the same clock stage needed 12 iterations and 18.7 min and kept every trunk net on M6
# and M7. The rule goes back on before the stage is saved, and the detailed router draws the wide wires inside
# the trunk's guides.
set trunk_rules {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set trunk_rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "Global route: [dict size $trunk_rules] trunk nets routed without their wide-wire rule"

# Route globally and stop on overflow
# A congested result is kept for inspection, and detailed routing starts only from a clean one. The
# resistance-aware layer assignment lifts the long clock trunk wires, 11 ps off the mean insertion in run c3.
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -resistance_aware -verbose} message]} {
  write_db $build_dir/route_congested.odb
  error "global routing left overflow: $message"
}
estimate_parasitics -global_routing
report_summary global_route_before_repair

# Repair slew, setup and hold on the global routes
# The worst path of each failing endpoint is repaired, mostly by Vt swaps, which took run c4's database from
# -118 ps to -24 ps at SS in six minutes. Hold is repaired again with the scan enable free, as after the tree.
global_route -start_incremental
# Slew is repaired first with a margin, since detailed routing detours some nets beyond their global routes: s5's
# and s6's final databases had 227 and 188 pins over their slew limit at SS, and their global routes none.
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  puts "Global route: repair_design stopped at $message"
}
repair_timing -setup -repair_tns 0 -max_passes 50 -skip_last_gasp
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 10
read_constraints
detailed_placement
global_route -end_incremental -resistance_aware
global_connect
estimate_parasitics -global_routing
report_summary global_route
report_clock_tree $build_dir/route_clock.rpt
report_sram_offsets $build_dir/route_sram.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build_dir/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build_dir/route_hold.rpt
puts "worst hold slack at the fast corner [sta::worst_slack -corner fast -min]"

# Check antennas
# The kit's technology LEF has no antenna rules and its libraries no diode cell, so there is nothing to repair.
check_antennas -report_file $build_dir/antennas.rpt

# Put the rule back, and report any trunk guide below M6 longer than a routing cell
set gcell_size [expr {[lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1] - [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 0]}]
set low_trunk 0
dict for {net rule} $trunk_rules {
  $net setNonDefaultRule $rule
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    if {[[$guide getLayer] getRoutingLevel] < 6 && $length > $gcell_size} { incr low_trunk $length }
  }
}
puts [format "Global route: %.1f um of trunk guides below M6 beyond one routing cell" [expr {$low_trunk / 1000.0}]]

save_stage route_global
