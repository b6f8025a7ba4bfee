# Outline, utilization and layer check
source flow/doradito_cps/setup.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build_dir/floorplan.odb"}]
foreach input [list $database $floorplan] {
  if {![file readable $input]} {
    puts "FAIL: cannot read $input"
    exit 1
  }
}
set failures 0

proc verdict {name passed detail} {
  if {!$passed} { incr ::failures }
  puts [format "%-4s %-24s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
}

proc box_area {box dbu} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Measure the starting utilization on the floorplan
# Macros count, taps and other cells without signal pins do not.
puts "Reading $floorplan"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_db getDbuPerMicron]
set used 0.0
set counted 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr counted
}
set core_area [box_area [$floorplan_block getCoreArea] $dbu]
set utilization [expr {$used / $core_area}]
verdict "starting utilization" [expr {$counted > 0 && abs($utilization - 0.53) <= 0.01}] \
  [format "%.2f%% of %.0f um2 core, %d cells and macros, target 53%% within 1 point" [expr {100 * $utilization}] \
    $core_area $counted]
odb::dbDatabase_destroy $floorplan_db

# Read the design
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Apply an edit to the design in memory
# The failing case under tests/cases changes the design this way, and the database itself is never written.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Check the outline
# The outline is the die area, which is what the abstract gives chip integration.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set aspect [expr {$height / $width}]
verdict "outline aspect" [expr {abs($aspect / 1.4 - 1) <= 0.01}] \
  [format "%.3f x %.3f um, height %.4f times width, target 1.4 within 1%%" $width $height $aspect]
puts [format "     core %.3f x %.3f um, height %.4f times width" [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}] [expr {double([$core dy]) / [$core dx]}]]

# Collect the layers of every signal wire
# A via counts on its upper layer, which is the higher of the two it joins.
set top_signal [[$tech findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set high {}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} {
        lappend layers [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend layers [[$decoder getVia] getTopLayer]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      lappend layers [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[$layer getRoutingLevel] > $top_signal} { dict lappend high [$layer getName] [$net getName] }
  }
}
set detail "$wired of [llength [$block getNets]] nets routed"
dict for {layer nets} $high {
  append detail ", [llength $nets] on $layer such as [lindex $nets 0]"
}
verdict "signal wires M1 to M7" [expr {[dict size $high] == 0}] $detail

# Check signal pins
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict "signal pins M1 to M7" [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] of [llength [$block getBTerms]] pins above M7 [lrange $high_pins 0 3]"

# Check the supply straps on M8 and M9
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  incr supplies
  set lengths [dict create M8 0.0 M9 0.0]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {[dict exists $lengths $layer]} {
        dict set lengths $layer [expr {[dict get $lengths $layer] + double(max([$shape getDX], [$shape getDY])) / $dbu}]
      }
    }
  }
  verdict "supply [$net getName] on M8, M9" [expr {[dict get $lengths M8] > 0 && [dict get $lengths M9] > 0}] \
    [format "%.0f um of straps on M8, %.0f um on M9" [dict get $lengths M8] [dict get $lengths M9]]
}
verdict "supply nets" [expr {$supplies >= 2}] "$supplies power and ground nets"

if {$failures} {
  puts "Outline check failed: $failures checks missed"
  exit 1
}
puts "Outline check passed"
