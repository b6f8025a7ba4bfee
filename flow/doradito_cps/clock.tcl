# Doradito-CPS clock tree
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
source flow/lib/scan.tcl
source flow/doradito_cps/scan_order.tcl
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
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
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

# Add a clock buffer at a point, driven from a net
proc add_clock_buffer {input master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Move the loads of a clock net onto another net
proc move_clock_loads {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

# Run a chain of repeaters from a port to a point, and return the last net
proc clock_spine {port master step x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set start_y [expr {[$pin_box yMax] + 4 * $dbu}]
  set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
  set count [expr {max(1, int(ceil($length / ($step * $dbu))))}]
  for {set index 0} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set net [add_clock_buffer $net $master ${port}_spine$index \
      [expr {$start_x + $fraction * ($x - $start_x)}] [expr {$start_y + $fraction * ($y - $start_y)}]]
  }
  move_clock_loads $loads $net
  return $net
}

# Run the core clock up the middle of the die to its centre
# The tree builder leaves its top levels as long unbuffered wires across the die (over 170 ps a stage at SS), so
# the trunk is placed here: a spine from the south pin to the centre, then two levels of four branches to 16 taps.
set trunk_master BUFx24_ASAP7_75t_SL
# Buffers stand 200 um apart, since a BUFx24 costs about 30 ps at SS with a short wire or a long one, and on the
# wide trunk wires each stage saved is that much less insertion delay.
set trunk_step 200
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_net [clock_spine clk $trunk_master $trunk_step $core_x $core_y]

# Weigh each clock pin on the root by the registers behind it
set sinks {}
foreach term [$root_net getITerms] {
  if {[[$term getMTerm] getIoType] ne "INPUT"} continue
  set inst [$term getInst]
  set weight 1
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL"} { set weight [expr {[llength [[$gated getNet] getITerms]] - 1}] }
  lappend sinks [list $term {*}[$inst getLocation] $weight]
}

# Cut a list of {term x y weight} into two halves of equal weight across its longer side
proc halve_sinks {sinks} {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 3 }]] / 2.0}]
  set seen 0
  set index 0
  foreach sink $sorted {
    incr seen [lindex $sink 3]
    incr index
    if {$seen >= $half} break
  }
  return [list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]]
}

# Point with the shortest Manhattan distance to the farthest of a list of points
# The farthest load sets the latest arrival. The centre of the points' box misses this point for Manhattan wires,
# so the box is taken in coordinates turned by 45 degrees (x + y, x - y), where Manhattan distance is the larger
# of the two offsets.
proc manhattan_centre {points} {
  set us [lsort -real [lmap point $points { expr {[lindex $point 1] + [lindex $point 2]} }]]
  set vs [lsort -real [lmap point $points { expr {[lindex $point 1] - [lindex $point 2]} }]]
  set u [expr {([lindex $us 0] + [lindex $us end]) / 2.0}]
  set v [expr {([lindex $vs 0] + [lindex $vs end]) / 2.0}]
  return [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
}

# Branch to four quarters and 16 taps of equal register counts
# Geometric sixteenths left the taps over the banks with a handful of registers and the northern ones with up to
# 2,700, so their subtrees differed by a level and the port registers near the banks ran 60 ps early. Each tap
# stands at the Manhattan centre of its registers and each quarter at that of its taps. On weighted centres the
# quarter over the south-west banks reached one of its taps over 94 um, 40 ps of extracted wire in run s3.
set tap_nets {}
set quarter_index 0
foreach half [halve_sinks $sinks] {
  foreach quarter [halve_sinks $half] {
    set taps {}
    foreach eighth [halve_sinks $quarter] {
      foreach sixteenth [halve_sinks $eighth] {
        lappend taps [list $sixteenth {*}[manhattan_centre $sixteenth]]
      }
    }
    set quarter_net [add_clock_buffer $root_net $trunk_master clk_quarter_$quarter_index {*}[manhattan_centre $taps]]
    foreach tap $taps {
      lassign $tap sixteenth tap_x tap_y
      set tap_net [add_clock_buffer $quarter_net $trunk_master clk_tap_[llength $tap_nets] $tap_x $tap_y]
      foreach sink $sixteenth {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $tap_net
      }
      lappend tap_nets $tap_net
    }
    incr quarter_index
  }
}
foreach net $tap_nets {
  puts "[$net getName]: [llength [$net getITerms]] clock pins"
}

# Run the AXI clock up to the middle of its registers
set axi_sinks [[[$block findBTerm axi_clk] getNet] getITerms]
set axi_x [expr {round([tcl::mathop::+ {*}[lmap term $axi_sinks { lindex [[$term getInst] getLocation] 0 }]] / double([llength $axi_sinks]))}]
set axi_y [expr {round([tcl::mathop::+ {*}[lmap term $axi_sinks { lindex [[$term getInst] getLocation] 1 }]] / double([llength $axi_sinks]))}]
set axi_root_net [clock_spine axi_clk $trunk_master $trunk_step $axi_x $axi_y]
detailed_placement

# Build the leaf trees below the taps from SLVT buffers
# The root nets keep the default rule, since repair after the tree stops with ODB-0445 on non-default ones.
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets $axi_root_net] { $net getName }] \
  -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -distance_between_buffers 60 -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40 -apply_ndr none

# Drive the first level of each leaf tree from its tap
# The tree builder gives each tap a root buffer of its own for the clock gates and a split buffer for the
# registers, each beside the tap buffer and each a stage of about 30 ps that buys nothing. Both go, so the two
# branches lose one stage each and stay balanced as built.
set top_buffers 0
foreach net $tap_nets {
  set buffers {}
  foreach term [$net getITerms] {
    set name [[$term getInst] getName]
    if {$name eq "clkbuf_0_[$net getName]" || [string match clkbuf_regs_* $name]} { lappend buffers [$term getInst] }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT"} { lappend loads $load }
    }
    move_clock_loads $loads $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr top_buffers
  }
}
puts "Clock tree: $top_buffers top buffers of the leaf trees removed"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock_tree.rpt
write_db $build_dir/cts_tree.odb

# Hang each SRAM on a buffer beside its clock pin
# The SRAM must lead the registers that launch into it by the offset at FF, so that its input pins meet their
# hold time without delay cells. Each quarter buffer of the H-tree gets a twin beside it on the same root net, and
# each SRAM buffer hangs on the twin nearest to it, which keeps the long SRAM wires off the trunk's own nets.
set sram_offset 55
set sram_buffer_master BUFx12_ASAP7_75t_SL
set sram_sources {}
foreach quarter [$block getInsts] {
  if {![string match clk_quarter_* [$quarter getName]]} continue
  lassign [$quarter getLocation] quarter_x quarter_y
  set twin_net [add_clock_buffer [[$quarter findITerm A] getNet] $trunk_master [$quarter getName]_sram \
    [expr {$quarter_x + 2 * $dbu}] $quarter_y]
  lappend sram_sources [list $twin_net $quarter_x $quarter_y]
}
set sram_plans {}
foreach entry $srams {
  lassign $entry inst
  set clock_term [$inst findITerm clk]
  set pin_box [$clock_term getBBox]
  set x [expr {[$pin_box xMin] - 2 * $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e30
  foreach source $sram_sources {
    lassign $source net source_x source_y
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set launch [launch_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
  set sram_net [add_clock_buffer $nearest $sram_buffer_master [$inst getName]_clock $x $y]
  $clock_term connect $sram_net
  lappend sram_plans [list $inst $launch]
}
detailed_placement
estimate_parasitics -placement

# Move an SRAM that is short of its lead to a twin of an earlier trunk buffer
# The root comes first, then the first spine buffer beside the clock pin, which the southern banks stand near (bank 0
# led by 37 ps at FF on the root twin in run s3). Each twin stands beside its buffer, so the SRAM's long wire stays
# off the trunk.
set root_buffer [[[lindex $sram_sources 0 0] getFirstOutput] getInst]
set root_buffer [[[[$root_buffer findITerm A] getNet] getFirstOutput] getInst]
foreach source_buffer [list $root_buffer [$block findInst clk_spine0]] {
  set twin_net ""
  foreach plan $sram_plans {
    lassign $plan inst launch
    set lead [expr {[lindex [clock_latencies $launch fast] 0] - [lindex [clock_latencies [get_pins [$inst getName]/clk] fast] 0]}]
    if {$lead >= $sram_offset} continue
    if {$twin_net eq ""} {
      lassign [$source_buffer getLocation] source_x source_y
      set twin_net [add_clock_buffer [[$source_buffer findITerm A] getNet] $trunk_master [$source_buffer getName]_sram \
        [expr {$source_x + 2 * $dbu}] $source_y]
    }
    set sram_buffer [[[$inst findITerm clk] getNet] getFirstOutput]
    [[$sram_buffer getInst] findITerm A] disconnect
    [[$sram_buffer getInst] findITerm A] connect $twin_net
    puts [format "%s leads by %.0f ps at FF, moved to a twin of %s" [$inst getName] $lead [$source_buffer getName]]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay an SRAM clock that leads by far more than it needs
# The step from one trunk twin to the next is about 140 ps at FF, and every ps of lead beyond the SRAM's own needs
# is hold time on its read data. In the release run's clock stage, bank 0 went from 52 ps on the clk_spine1 twin
# to 194 ps on the clk_spine0 twin, and 1,580 of the stage's 5,529 hold buffers went on that bank's read data.
# Buffers in front of the SRAM's clock buffer bring the lead back under the ceiling, and the last one is taken
# out again if it drops the lead below the floor.
set sram_lead_ceiling 100
set sram_delay_master BUFx2_ASAP7_75t_R
foreach plan $sram_plans {
  lassign $plan inst launch
  set sram_pin [get_pins [$inst getName]/clk]
  set lead [expr {[lindex [clock_latencies $launch fast] 0] - [lindex [clock_latencies $sram_pin fast] 0]}]
  set sram_buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  lassign [$sram_buffer getLocation] buffer_x buffer_y
  set delays 0
  while {$lead > $sram_lead_ceiling && $delays < 24} {
    set input [$sram_buffer findITerm A]
    set source_net [$input getNet]
    $input disconnect
    set delay_net [add_clock_buffer $source_net $sram_delay_master [$inst getName]_delay$delays \
      [expr {$buffer_x - 2 * $dbu}] $buffer_y]
    $input connect $delay_net
    incr delays
    estimate_parasitics -placement
    set previous $lead
    set lead [expr {[lindex [clock_latencies $launch fast] 0] - [lindex [clock_latencies $sram_pin fast] 0]}]
    if {$lead < $sram_offset} {
      set delay_buffer [[$input getNet] getFirstOutput]
      set delay_inst [$delay_buffer getInst]
      set delay_output [$delay_inst findITerm Y]
      set output_net [$delay_output getNet]
      $input disconnect
      $input connect $source_net
      odb::dbInst_destroy $delay_inst
      odb::dbNet_destroy $output_net
      incr delays -1
      estimate_parasitics -placement
      set lead $previous
      break
    }
  }
  if {$delays > 0} {
    puts [format "%s delayed by %d buffers to a lead of %.0f ps at FF" [$inst getName] $delays $lead]
  }
}
detailed_placement
estimate_parasitics -placement

# Report each SRAM's lead as built
foreach plan $sram_plans {
  lassign $plan inst launch
  set lead [expr {[lindex [clock_latencies $launch fast] 0] - [lindex [clock_latencies [get_pins [$inst getName]/clk] fast] 0]}]
  puts [format "%s leads its launching registers by %.0f ps at FF%s" [$inst getName] $lead \
    [expr {$lead < $sram_offset ? ", short of $sram_offset ps" : ""}]]
}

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

# Balance the port registers on the mean clock arrival
# Port budgets count from the mean arrival, so a port register far from it eats its budget or its hold margin
# (lane result registers 156 ps early in run s1). Each register gets a window inside the 50 ps that sign-off allows.
# A register that captures an input sits early in it, since the input's minimum delay of 0 is a hold check against
# the mean, and one that launches an output sits late, for the same reason at the output. Balanced on the mean
# alone, input port paths took 2,536 of run s3's 5,922 hold buffers, and the return FIFO's capture register gave
# its clock gates' enables 37 ps less. An early register gets a buffer ahead of its clock pin, shared with the
# early port registers on its clock net, and a late one moves up to the net that drives its leaf buffer. Two
# rounds, since a buffer's delay depends on its load. The AXI registers sit on a short tree of their own with about
# 12 ps of skew and are left alone.
set port_inputs [get_ports -filter "direction == input" {hbm_* bsi_* bsr_* cmd_*}]
set port_outputs [get_ports -filter "direction == output" {hbm_* bsi_* bsr_* cmd_*}]
set port_windows {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  if {[llength $clock_pin]} { dict set port_windows [get_full_name $clock_pin] {-40 10} }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
  if {[get_property $pin name] ne "CLK"} continue
  set name [get_full_name $pin]
  dict set port_windows $name [expr {[dict exists $port_windows $name] ? {-25 25} : {-10 40}}]
}
puts "Port registers: [dict size $port_windows]"
set port_delay_master BUFx2_ASAP7_75t_SL
for {set round 0} {$round < 2} {incr round} {
  lassign [::clock_arrival::measure clk] - - means
  set mean_slow [expr {1e12 * [dict get $means slow]}]
  set mean_fast [expr {1e12 * [dict get $means fast]}]
  set early {}
  set late 0
  dict for {name window} $port_windows {
    lassign $window low high
    set pin [get_pins $name]
    set offset_slow [expr {[lindex [clock_latencies $pin slow] 0] - $mean_slow}]
    set offset_fast [expr {[lindex [clock_latencies $pin fast] 0] - $mean_fast}]
    set term [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$offset_slow < $low && $offset_fast < 0.6 * $low} {
      dict lappend early [[$term getNet] getName] $term
    } elseif {$offset_slow > $high && $offset_fast > 0.6 * $high} {
      set leaf_input [[[[$term getNet] getFirstOutput] getInst] findITerm A]
      if {$leaf_input eq "NULL" || [[$leaf_input getNet] getSigType] ne "CLOCK"} continue
      $term disconnect
      $term connect [$leaf_input getNet]
      incr late
    }
  }
  set delayed 0
  dict for {net_name terms} $early {
    set xs [lmap term $terms { lindex [[$term getInst] getLocation] 0 }]
    set ys [lmap term $terms { lindex [[$term getInst] getLocation] 1 }]
    set output [add_clock_buffer [$block findNet $net_name] $port_delay_master port_clock_delay_${round}_$delayed \
      [mean $xs] [mean $ys]]
    move_clock_loads $terms $output
    incr delayed [llength $terms]
  }
  puts [format "Port registers, round %d: mean %.1f ps at SS, %d early ones delayed, %d late ones moved up" \
    $round $mean_slow $delayed $late]
  detailed_placement
  estimate_parasitics -placement
}

# Stitch the scan chains again along the clock leaves
restitch_scan_chains $scan_chains $scan_domains $scan_in_port $scan_out_port $build_dir/scan_chains_cts.txt

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock_before_repair.rpt

# Repair slew, capacitance and hold with the scan enable free
# The leaf clock gates hang their test enables on the scan enable net, which the functional case analysis would
# hide from repair (7 ns of slew on those pins in run s1), and hold repair then covers the shift paths too.
# Setup is not repaired here: a setup pass at this size made no move in 20 minutes (run c3).
unset_case_analysis [get_ports $scan_enable_port]
repair_design
repair_timing -hold -hold_margin 10
read_constraints

# Legalize and connect the supplies of new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Route the trunk on wide wires
# The spine, H-tree and SRAM twin nets span up to 140 um each, and at the minimum width their wires add 50 to
# 80 ps a level at SS (run c4). The kit allows only the widths of each layer's width table, so the rule takes
# the next width above the minimum on M6 and M7 (0.16 um, five times the minimum) with twice the spacing, and
# leaves M4 and M5 alone. Twice the minimum width is not in the table, and left 264 router violations on the
# trunk in run s2. The rule goes on after repair, since repair stops with ODB-0445 on such nets.
set trunk_widths {M6 0.16 M7 0.16}
set trunk_spacings {}
foreach layer {M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend trunk_spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^(clk|axi_clk)_(spine|quarter|tap)\S*_out$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Clock trunk: $trunk_nets nets on wide wires"

# Report the tree and timing at both corners
estimate_parasitics -placement
report_summary cts
report_clock_tree $build_dir/cts_clock.rpt
report_sram_offsets $build_dir/cts_sram.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build_dir/cts_hold.rpt
puts "worst hold slack at the fast corner [sta::worst_slack -corner fast -min]"
save_stage cts
