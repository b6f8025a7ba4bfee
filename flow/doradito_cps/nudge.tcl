# Doradito-CPS moves for the detailed router

# Pin shapes of each master on M2, as x ranges
proc pin_spans {master} {
  if {[info exists ::pin_span_cache($master)]} { return $::pin_span_cache($master) }
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set ::pin_span_cache($master) $spans
  return $spans
}

# Tell whether a pin shape of an instance, moved by dx, reaches less than limit across a window edge
proc near_window_edge {inst dx window first_edge limit} {
  set master [$inst getMaster]
  set x [expr {[lindex [$inst getLocation] 0] + $dx}]
  set width [$master getWidth]
  set flipped [expr {[$inst getOrient] in {MY R180}}]
  foreach span [pin_spans $master] {
    lassign $span low high
    if {$flipped} { lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high }
    set low [expr {$x + $low}]
    set high [expr {$x + $high}]
    set edge [expr {$first_edge + (int(floor(double($low - $first_edge) / $window)) + 1) * $window}]
    if {$edge < $high && min($edge - $low, $high - $edge) < $limit} { return 1 }
  }
  return 0
}

# Index the placed instances by row
proc row_index {} {
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
      dict lappend index $y [list [$box xMin] [$box xMax] $inst]
    }
  }
  return $index
}

# Move an instance by the first of the given steps that lands on free sites away from window edges
# The wires of its nets are dropped, so that the router connects the pins where they now lie.
proc move_instance {inst steps index_name window first_edge limit} {
  upvar $index_name index
  set box [$inst getBBox]
  foreach dx $steps {
    if {[near_window_edge $inst $dx $window $first_edge $limit]} continue
    set clear 1
    for {set y [$box yMin]} {$y < [$box yMax] && $clear} {incr y 270} {
      foreach entry [expr {[dict exists $index $y] ? [dict get $index $y] : {}}] {
        lassign $entry low high other
        if {$other eq $inst || $high <= [$box xMin] + $dx || $low >= [$box xMax] + $dx} continue
        set clear 0
        break
      }
    }
    if {!$clear} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] $y
    set moved [$inst getBBox]
    for {set row [$box yMin]} {$row < [$box yMax]} {incr row 270} {
      dict set index $row [lmap entry [dict get $index $row] {
        expr {[lindex $entry 2] eq $inst ? [list [$moved xMin] [$moved xMax] $inst] : $entry}
      }]
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return $dx
  }
  return ""
}

# Move the instances whose pins could stop the detailed router
# The router stops with DRT-1231 when none of a pin's access points lies inside the window of one of its workers.
# In run s5 all four stopping pins were flop pin bars that reached 2 to 11 nm across an edge of the third
# iteration's windows (7 global routing cells, edges 2 cells past each multiple of 7), so every instance with a
# pin shape on M2 less than the limit across such an edge moves by up to four sites first. The instances of pins
# that stopped an earlier attempt, listed in the file, move as well.
proc nudge_instances {file {limit 20}} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set grid [[$block getGCellGrid] getGridX]
  set cell [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set window [expr {7 * $cell}]
  set first_edge [expr {[lindex $grid 0] + 2 * $cell}]
  set steps {}
  foreach count {1 2 3 4} { lappend steps [expr {$count * $site}] [expr {-$count * $site}] }
  set index [row_index]

  # Collect the instances to move
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[near_window_edge $inst 0 $window $first_edge $limit]} { lappend names [$inst getName] }
  }
  set edge_count [llength $names]
  if {[file readable $file]} {
    set channel [open $file]
    lappend names {*}[split [string trim [read $channel]] \n]
    close $channel
  }

  # Move them
  set moved 0
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "nudge: no instance $name" }
    if {[move_instance $inst $steps index $window $first_edge $limit] eq ""} {
      puts "Nudge: no free site beside $name, left in place"
      continue
    }
    incr moved
  }
  puts "Nudge: $edge_count instances with a pin less than $limit nm across a window edge, $moved moved in all"
}
