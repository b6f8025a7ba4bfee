# Doradito-CPS timing repair on the routed database, up to the global routes of the changed nets
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
set ::clock_tree_built 1
load_corners route
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Annotate both corners with the routed parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_summary repair_before
puts "worst hold slack at the fast corner [sta::worst_slack -corner fast -min]"

# Note each cell's footprint and place
# A swap to another Vt keeps the footprint and the pins, so it needs no new wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
  return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# Nets over their slew limit
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    set net [get_nets -quiet -of_objects [get_pins [lindex $line 0]]]
    if {$net ne ""} { dict set nets [get_full_name $net] $net }
  }
  return $nets
}

# Note the nets over their slew limit in the extracted parasitics
set extracted_violators [slew_violator_nets]
puts "Repair: [dict size $extracted_violators] nets over their slew limit in the extracted parasitics"

# Repair slew and capacitance on the global routes
# A buffer inserted on extracted parasitics leaves its new nets with no parasitics (EST-0027), so that repair
# judged the long detoured nets of run s3 mended and left 283 pins over the limit. The global routes see the
# same detours. repair_design stops at the first net whose global route misses a pin (RSZ-0074), so the nets
# still over a limit after it are repaired one at a time, and the nets over a limit after extraction get a 20%
# margin, since detailed routing detours further than the global routes on some of them.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
if {[catch {repair_design} message]} {
  puts "Repair: repair_design stopped at $message"
}
dict for {name net} [dict merge $extracted_violators [slew_violator_nets]] {
  set margin [expr {[dict exists $extracted_violators $name] ? 20 : 0}]
  if {[catch {rsz::repair_net_cmd $net 0 $margin 0} message]} {
    puts "Repair: net $name left as it is ($message)"
  }
}
puts "Repair: [dict size [slew_violator_nets]] nets over their slew limit on the global routes"

# Repair setup and then hold on the extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]
# Every failing endpoint is repaired: with the worst one alone (-repair_tns 0) run s5's 742 failing endpoints
# went from -97.9 ps to -26.8 ps, and 107 were left failing, the worst at an endpoint that was never repaired.
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp
# The hold margin covers the step to the final extraction, which read run s3's +5.1 ps at FF as -9.8 ps once the
# changed nets were routed again.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 15
read_constraints
detailed_placement

# Drop the wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Repair: [dict size $touched] nets to route again"
global_route -end_incremental -resistance_aware

# Keep the repaired database for the detailed routing stage
# Detailed routing runs in a stage of its own, so that a stop in the router repeats only the routing. In run s5
# the router stopped after 2 h 47 min of this stage, and nothing of the repair was left to route again.
report_summary repair_global
save_stage repair_global
