# Doradito-CPS clock tree
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
load_corners place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Split a list of {term x y} into clusters of at most size sinks and span dbu, halving the longer side
proc split_sinks {sinks size span} {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] > $size ? $size * int(ceil([llength $sinks] / (2.0 * $size))) : [llength $sinks] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]]
}

# Split each clock gate into leaf gates
# Each copy takes one compact cluster of the gate's registers and stands among them, so a gated register sees one
# gate delay behind a leaf of the main tree and not a subtree of its own.
set leaf_gate_size 12
set leaf_gate_span 30
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set leaf_gates 0
foreach gate [insts_of $clock_gate_cell] {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated_net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT"} {
      lappend sinks [list $term {*}[[$term getInst] getLocation]]
    }
  }
  $gate swapMaster $gate_master
  set index 0
  foreach cluster [split_sinks $sinks $leaf_gate_size [expr {$leaf_gate_span * $dbu}]] {
    if {$index == 0} {
      set leaf $gate
    } else {
      set leaf [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$index"]
      foreach pin {CLK ENA SE} {
        [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
      $net setSigType CLOCK
      [$leaf findITerm GCLK] connect $net
      foreach item $cluster {
        set term [lindex $item 0]
        $term disconnect
        $term connect $net
      }
      incr leaf_gates
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / double([llength $cluster]))}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr index
  }
}
puts "Clock gates: $leaf_gates leaf copies added"
detailed_placement

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked far ahead of the registers, and hold
# repair would then need thousands of buffers. They are hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}

# Build both trees from SLVT buffers
# Only the port nets are listed, so the leaf gates drive their registers directly and get no subtree. The root
# nets keep the default rule, since repair after the tree stops with ODB-0445 on non-default ones.
clock_tree_synthesis -clk_nets {clk axi_clk} -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -distance_between_buffers 80 \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40 -apply_ndr none

# Drive each tree from a strong buffer at its port
# The SDC drives the clock ports from a BUFx2, which would otherwise charge the wire to the tree's root.
foreach port {clk axi_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] ${port}_port_buffer]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  $buffered setSigType CLOCK
  foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {round($core_margin * $dbu)}]
  $buffer setPlacementStatus PLACED
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock_tree.rpt
write_db $build_dir/cts_tree.odb

# Trace a clock buffer's input net up through buffers to the net on the port
proc tree_root {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Hang each SRAM on the nearest tap that leads its launching registers
# The tap must lead them by the offset at both corners, with room for the wire from the tap to the macro, and
# taps that lead by more than 60 ps more are taken only where no other is found. Only tree buffers on the SRAM's
# own ungated clock qualify.
set sram_offset_slow 80
set sram_offset_fast 55
set targets {}
set taps {}
foreach buffer [$block getInsts] {
  if {![string match BUF*_SL [[$buffer getMaster] getName]]} continue
  set output [$buffer findITerm Y]
  set pin [get_pins [$buffer getName]/Y]
  lappend taps [list [$output getNet] [tree_root [[$buffer findITerm A] getNet]] {*}[$buffer getLocation] \
    [clock_latencies $pin slow] [clock_latencies $pin fast]]
}
foreach entry $srams {
  lassign $entry inst root_net
  set launch [launch_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
  lappend targets [expr {[lindex [clock_latencies $launch slow] 0] - $sram_offset_slow}] \
    [expr {[lindex [clock_latencies $launch fast] 0] - $sram_offset_fast}]
}
foreach entry $srams {slow_target fast_target} $targets {
  lassign $entry inst root_net
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net root tap_x tap_y slow fast
    if {$root ne $root_net || $slow eq "" || $slow > $slow_target - 15 || $fast > $fast_target - 10} continue
    set cost [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$slow < $slow_target - 60} { set cost [expr {$cost + 1000}] }
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "no clock tap leads the registers of [$inst getName] by the offset" }
  [$inst findITerm clk] connect [lindex $best 0]
  puts [format "%s on %s %.0f um away, tap %.0f/%.0f ps against %.0f/%.0f ps at the launching registers" \
    [$inst getName] [[lindex $best 0] getName] $best_cost [lindex $best 4] [lindex $best 5] \
    [expr {$slow_target + $sram_offset_slow}] [expr {$fast_target + $sram_offset_fast}]]
}
estimate_parasitics -placement

# Find the core registers that talk to the AXI domain
set crossing {}
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path [expr {$from eq "clk" ? "startpoint" : "endpoint_clock_pin"}]]
    if {[get_property $pin name] eq "CLK"} { lappend crossing $pin }
  }
}
set crossing [lsort -unique $crossing]
set axi_pins [all_registers -clock axi_clk -clock_pins]
puts "AXI crossing: [llength $crossing] core registers, [llength $axi_pins] AXI registers"

# Pad the AXI tree at its root to match the core tree at the crossing registers
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_pad_cell BUFx2_ASAP7_75t_L
set axi_pad_step 20
set pads 0
while {1} {
  set lag [expr {[mean [clock_latencies $crossing slow]] - [mean [clock_latencies $axi_pins slow]]}]
  puts [format "AXI tree %.1f ps behind the core tree at the crossing registers" $lag]
  if {$lag < $axi_pad_step / 2} break
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $axi_pad_cell] axi_clock_pad$pads]
  set padded [odb::dbNet_create $block axi_clock_padded$pads]
  $padded setSigType CLOCK
  foreach term [$axi_net getITerms] {
    $term disconnect
    $term connect $padded
  }
  [$pad findITerm A] connect $axi_net
  [$pad findITerm Y] connect $padded
  set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
  $pad setLocation [$port_box xMin] [expr {[$port_box yMax] + 4 * $dbu + $pads * 270}]
  $pad setPlacementStatus PLACED
  incr pads
  estimate_parasitics -placement
}
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock_before_repair.rpt

# Repair slew and capacitance
# Setup is not repaired here. Its misses come from the scheduler's logic depth, which the RTL will change, and at
# this size a setup pass made no progress in ten minutes.
repair_design

# Repair hold at the fast corner with the scan enable free, so that shift paths are repaired too
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 10
read_constraints

# Legalize and connect the supplies of new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and timing at both corners
estimate_parasitics -placement
report_summary cts
report_clock_tree $build_dir/cts_clock.rpt
report_sram_offsets $build_dir/cts_sram.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build_dir/cts_hold.rpt
puts "worst hold slack at the fast corner [sta::worst_slack -corner fast -min]"
save_stage cts
