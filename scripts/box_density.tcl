# Cell area and signal pins in boxes of a database
# Usage: BOX_DB=build/doradito_cps/place.odb BOXES="55 255 80 290;50 210 85 295" openroad -exit scripts/box_density.tcl
# Counts the standard cells whose centres lie in each box (x1 y1 x2 y2 in um), fillers, taps and macros left out,
# and their input and output pins that a net connects. Each box's line gives the cells' area as a share of the box
# and the pins per um2. The whole die is reported last.
read_db $::env(BOX_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set boxes [split $::env(BOXES) ";"]
lappend boxes [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Note each counted cell's centre, area and connected signal pins
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set pins 0
  foreach term [$inst getITerms] {
    if {([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} { incr pins }
  }
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] $pins]
}

foreach box $boxes {
  lassign $box x1 y1 x2 y2
  if {[llength $box] != 4 || $x2 <= $x1 || $y2 <= $y1} { error "box \"$box\" is not x1 y1 x2 y2 with x1 < x2, y1 < y2" }
  set count 0
  set area 0.0
  set pins 0
  foreach cell $cells {
    lassign $cell x y cell_area cell_pins
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    incr count
    set area [expr {$area + $cell_area}]
    incr pins $cell_pins
  }
  set box_area [expr {(double($x2) - $x1) * (double($y2) - $y1)}]
  puts [format "box %.2f-%.2f x %.2f-%.2f um: %d cells, %.3f cell area / box, %d signal pins, %.1f per um2" \
    $x1 $x2 $y1 $y2 $count [expr {$area / $box_area}] $pins [expr {$pins / $box_area}]]
}
