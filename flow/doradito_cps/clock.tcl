# Doradito-CPS clock tree
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
load_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked far ahead of the registers, and hold
# repair would then need thousands of buffers. They are hung on the register tree once it is built.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}

# Build the register tree from SLVT buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Hang each SRAM on the tree two buffers above the leaf nearest to it
# The SRAM clock then leads the registers that drive its inputs, which meets the macro's hold without delay cells.
# Only buffers fed from the SRAM's own clock net through buffers qualify, never a gated branch.
proc tree_root {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach entry $srams {
  lassign $entry inst root_net
  set box [$inst getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$buffer getName]]} continue
    if {[tree_root [[$buffer findITerm A] getNet]] ne $root_net} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set net [[$best findITerm A] getNet]
  for {set level 1} {$level < $sram_clock_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  [$inst findITerm clk] connect $net
  puts "[$inst getName] clocked from [$net getName], [expr {$best_distance / $dbu}] um from its nearest leaf buffer"
}

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair setup, then hold with the scan enable free so that shift paths are repaired too
repair_timing -setup
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

report_summary cts
report_clock_latency -include_internal_latency > $build_dir/cts_latency.rpt
save_stage cts
