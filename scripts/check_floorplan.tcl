# Floorplan and scan check on the placed design
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  puts "Reading settings from $::env(CHECK_SETTINGS)"
  source $::env(CHECK_SETTINGS)
}
set failures 0

proc verdict {name passed detail} {
  if {!$passed} { incr ::failures }
  puts [format "%-4s %-30s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Check the flow settings against the targets
verdict "setting outline" [expr {[near $die_width 239.760 1e-6] && [near $die_height 334.800 1e-6]}] \
  "die $die_width x $die_height um, fixed at 239.760 x 334.800 um"
verdict "setting outline area" [expr {$die_width * $die_height <= 80300}] \
  [format "%.0f um2, goal at most 80,300 um2" [expr {$die_width * $die_height}]]
verdict "setting bank orientation" [expr {$bank_orientations eq {MY R0 MY R0}}] \
  "columns west to east $bank_orientations, pins must face the channels (MY R0 MY R0)"
verdict "setting north SRAMs" [expr {$table_orientation in {R0 MY} && $payload_orientation in {R0 MY}}] \
  "table $table_orientation, payload $payload_orientation, R0 or MY"
verdict "setting signal layers" [expr {$max_routing_layer eq "M7" && $min_routing_layer in {M1 M2}}] \
  "$min_routing_layer to $max_routing_layer, signals must stay on M1 to M7"
verdict "setting supply layers" [expr {$supply_layers eq {M8 M9}}] "$supply_layers"
verdict "setting scan chains" [expr {$scan_chains == 16}] "$scan_chains chains"

# Read the floorplan and measure the starting utilization
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan.odb
set dbu [$floorplan_db getDbuPerMicron]
proc area_of {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}
proc used_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [area_of [$inst getBBox]]}]
  }
  return $area
}
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set start_utilization [expr {[used_area $block] / [area_of $core]}]
verdict "starting utilization" [near $start_utilization 0.53 0.01] [format "%.3f of the core, cells and macros" $start_utilization]
# Judge the outline by the die, which the abstract gives chip integration
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set aspect [expr {$die_height / $die_width}]
verdict "outline aspect" [near $aspect 1.4 0.01] [format "die %.3f x %.3f um, height %.3f times width" \
  $die_width $die_height $aspect]

# Check keep-outs around macros and in the channels
set intruding 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
      incr intruding
    }
  }
}
verdict "macro halos" [expr {$intruding == 0}] "$intruding rows under a macro"
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr partial }
}
verdict "channel keep-outs" [expr {$partial >= 2}] "$partial partial blockages"

# Read the placed design
read_db $build_dir/place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set placed_utilization [expr {[used_area $block] / [area_of $core]}]
puts [format "     placed utilization %.3f of the core" $placed_utilization]

# Check bank positions and orientations
set banks [insts_of fakeram7_256x256]
set south_top [expr {[$core yMin] + 0.6 * ([$core yMax] - [$core yMin])}]
set columns [lsort -integer -unique [lmap bank $banks { [$bank getBBox] xMin }]]
set rows [lsort -integer -unique [lmap bank $banks { [$bank getBBox] yMin }]]
set misplaced {}
foreach bank $banks {
  set box [$bank getBBox]
  set column [lsearch $columns [$box xMin]]
  if {[$bank getOrient] ne [lindex $bank_orientations $column]} { lappend misplaced "[$bank getName] [$bank getOrient]" }
  if {[$box yMax] > $south_top} { lappend misplaced "[$bank getName] reaches north of the southern 60%" }
}
verdict "bank grid" [expr {[llength $columns] == 4 && [llength $rows] == 2}] "[llength $columns] columns, [llength $rows] rows"
verdict "bank orientation and rows" [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? $misplaced : "R0 or MY by column, all in the southern 60%"}]

# Check that each bank's pin edge faces a channel and the inner columns stand back to back
set bank_box [[lindex $banks 0] getBBox]
set bank_width [expr {[$bank_box xMax] - [$bank_box xMin]}]
set gaps {}
for {set i 0} {$i < 3} {incr i} {
  lappend gaps [expr {([lindex $columns [expr {$i + 1}]] - [lindex $columns $i] - $bank_width) / double($dbu)}]
}
verdict "crossbar channels" [expr {[lindex $gaps 0] >= 20 && [lindex $gaps 1] < 1 && [lindex $gaps 2] >= 20}] \
  "gaps between columns $gaps um"

# Check the north SRAMs
set north {}
foreach master {fakeram_256x64 fakeram7_128x64} {
  foreach inst [insts_of $master] {
    set gap [expr {([$core yMax] - [[$inst getBBox] yMax]) / double($dbu)}]
    if {$gap > 5 || [$inst getOrient] ni {R0 MY}} { lappend north "[$inst getName] [$inst getOrient] $gap um from the north edge" }
  }
}
verdict "north SRAMs" [expr {[llength $north] == 0}] [expr {[llength $north] ? $north : "on the north edge, R0 or MY"}]

# Check pin edges
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[string match hbm_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match bsi_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $die_middle}]
  } elseif {[string match bsr_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $die_middle}]
  } elseif {[string match cmd_* $name] || [string match s_axi_* $name]} {
    set ok [expr {[$box yMax] == [$die yMax]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$ok} { lappend misplaced $name }
}
verdict "pin edges" [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 5]"

# Check layers of signal pins and supply straps
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
verdict "signal pin layers" [expr {$high_pins == 0}] "$high_pins pin shapes above $max_routing_layer"
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  verdict "grid $net layers" [expr {"M8" in $layers && "M9" in $layers}] "$layers"
}

# Trace the scan chains back from scan_out to scan_in, through port and repair buffers
set chained {}
set chain_problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  set length 0
  set domains {}
  while 1 {
    set port [$net get1stBTerm]
    if {$port ne "NULL" && [$port getName] eq "$scan_in_port\[$chain\]"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $length > 100000} {
      lappend chain_problems "chain $chain breaks after $length flops"
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
      dict set chained [$inst getName] $chain
      dict set domains [clock_root [$inst findITerm CLK]] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend chain_problems "chain $chain ends on [$inst getName]"
      break
    }
  }
  if {[dict size $domains] != 1} { lappend chain_problems "chain $chain spans [dict keys $domains]" }
  puts [format "     chain %2d: %5d flops on %s" $chain $length [dict keys $domains]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
verdict "scan chains" [expr {[llength $chain_problems] == 0 && [dict size $chained] == $scan_flops}] \
  "[dict size $chained] of $scan_flops scan flops chained; $chain_problems"

if {$failures} {
  puts "Floorplan check failed: $failures checks missed"
  exit 1
}
puts "Floorplan check passed"
