# Doradito-CPS timing repair on the routed database, up to the global routes of the changed nets
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
source flow/doradito_cps/edits.tcl
set ::clock_tree_built 1
load_corners route
set_propagated_clock [all_clocks]
source flow/doradito_cps/route_layers.tcl
set block [ord::get_db_block]

# Annotate both corners with the routed parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_summary repair_before
puts "worst hold slack at the fast corner [sta::worst_slack -corner fast -min]"

# Note each cell's footprint, place and connections
set cells [note_cells]

# Plan which SRAM clock delay buffers to take out
# The clock stage delays an SRAM clock that leads its launching registers by more than 100 ps at FF on the
# placement estimates. Those estimates put the registers later than the routes do: in run c10, bank 0 led by 95 ps
# at FF after the clock stage and by 2.5 ps on the global routes, against DR-7's 50 ps. On the extracted routes,
# the last delay buffers in front of an SRAM that leads by less than the target come out until their delays at FF
# make up the shortfall.
set sram_lead_target 60
proc sram_delay_removals {target} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set lead [expr {[lindex [clock_latencies [launch_clock_pins $inputs] fast] 0]
      - [lindex [clock_latencies [get_pins $name/clk] fast] 0]}]
    if {$lead >= $target} continue
    set delays {}
    for {set index 0} {[$block findInst ${name}_delay$index] ne "NULL"} {incr index} {
      set delays [linsert $delays 0 ${name}_delay$index]
    }
    set gained 0
    set count 0
    foreach delay $delays {
      if {$lead + $gained >= $target} break
      set step [expr {[lindex [clock_latencies [get_pins $delay/Y] fast] 0] - [lindex [clock_latencies [get_pins $delay/A] fast] 0]}]
      set gained [expr {$gained + $step}]
      lappend names $delay
      incr count
    }
    puts [format "Repair: %s leads by %.1f ps at FF, %d of its %d delay buffers to take out (%.1f ps)" $name $lead \
      $count [llength $delays] $gained]
  }
  return $names
}

# Take a buffer out of a clock net, its loads moving to its input net
proc remove_clock_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach term [$output_net getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
set sram_delays [sram_delay_removals $sram_lead_target]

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
set wide_rules [take_off_wide_rules]
global_route -start_incremental
foreach name $sram_delays { remove_clock_buffer $name }
puts "Repair: [llength $sram_delays] SRAM clock delay buffers taken out"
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
# Buffers are not removed: removing one joins the global routes of its two nets, and on nets whose routes were
# restored from the detailed routing's guides the join found no segment at the buffer's pin and stopped the stage
# (GRT-0703, run s11, at the first move).
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp -skip_buffer_removal
# The hold margin covers the step to the final extraction, which read run s3's +5.1 ps at FF as -9.8 ps once the
# changed nets were routed again.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 15
read_constraints

# Legalise the new and resized cells around the others
legalise_changed $cells

# Drop the wires of the changed nets
puts "Repair: [drop_changed_wires $cells] nets to route again"
end_incremental_route repair $wide_rules

# Keep the repaired database for the detailed routing stage
# Detailed routing runs in a stage of its own, so that a stop in the router repeats only the routing. In run s5
# the router stopped after 2 h 47 min of this stage, and nothing of the repair was left to route again.
report_summary repair_global
save_stage repair_global
