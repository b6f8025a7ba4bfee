# Doradito-CPS edits on a routed database

# Each cell's footprint, place and connections
# A swap to another Vt keeps the footprint and the pins, so it needs no new wires. A pin swap or a buffer keeps
# the footprint of the cells on the net but changes their connections.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
  return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}
proc connections {inst} {
  set pairs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend pairs [[$term getMTerm] getName] [$net getName] }
  }
  return $pairs
}

# Note every cell's footprint and connections before the edits, as a dict of name to {footprint connections}
proc note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [footprint $inst] [connections $inst]]
  }
  return $cells
}

# Legalise only the new and changed cells
# The cells whose footprint and place are unchanged are locked, so that no routed cell moves only to make room
# (run s6: 2,357 cells legalised, none by more than 35.9 um).
proc legalise_changed {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [footprint $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "Edits: [llength $locked] cells locked for legalisation"
  if {[catch {detailed_placement} message]} {
    puts "Edits: legalisation around the locked cells failed ($message), so every cell is legalised"
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set locked {}
    detailed_placement
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Drop the wires of every net on a new, resized or moved cell, and of the nets that a kept cell's pin left or joined
# A kept cell keeps the wires of its other nets: dropping every net of a cell with one new connection (a flop
# behind a new hold buffer) left 894 of run s6's 2,117 clock nets without a wire in a first trial.
proc drop_changed_wires {cells} {
  set block [ord::get_db_block]
  set touched_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [connections $inst]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [footprint $inst]} {
      lappend touched_names {*}[dict values $now]
      continue
    }
    set old [lindex [dict get $cells $name] 1]
    foreach pin [lsort -unique [concat [dict keys $old] [dict keys $now]]] {
      set old_net [expr {[dict exists $old $pin] ? [dict get $old $pin] : ""}]
      set new_net [expr {[dict exists $now $pin] ? [dict get $now $pin] : ""}]
      if {$old_net ne $new_net} { lappend touched_names $old_net $new_net }
    }
  }
  set touched [dict create]
  foreach name [lsort -unique $touched_names] {
    set net [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict size $touched]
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

# Take the trunk's wide-wire rule off for an incremental global route, and put it back
# The global routing stage routes the trunk without the rule and keeps those guides (route_global.tcl), so the
# incremental routes of the repair and ECO stages see the trunk as that stage did. The detailed routing stages
# hold the trunk's wires under obstructions and draw no trunk wire.
proc take_off_wide_rules {} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "Edits: [dict size $rules] trunk nets routed globally without their wide-wire rule"
  return $rules
}
proc put_back_wide_rules {rules} {
  dict for {net rule} $rules { $net setNonDefaultRule $rule }
}

# Count the tracks over capacity in every gcell of the routing layers
proc gcell_overflow {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set total 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    for {set i 0} {$i < [llength $xs]} {incr i} {
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set excess [expr {round([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
        if {$excess <= 0} continue
        puts [format "Edits: %s gcell at %.2f %.2f um, %d over capacity" [$layer getName] \
          [expr {[lindex $xs $i] / 1000.0}] [expr {[lindex $ys $j] / 1000.0}] $excess]
        incr total $excess
      }
    }
  }
  return $total
}

# Route the changed nets globally, and stop on more overflow than detailed routing takes up
# The release run's repair stage stopped three times on GRT-0116 in this route, and the router wrote no
# congestion report in its incremental mode. With the overflow allowed, the same stage left 2 tracks over
# capacity, one gcell on M2 and one on M3, each 1 over. The detailed router takes up a track or two in a gcell
# by a detour into the next one, so the stage goes on below the limit and lists the gcells. More points to a hot
# spot that the changed cells made.
set overflow_limit 10
proc end_incremental_route {stage wide_rules} {
  global overflow_limit
  global_route -end_incremental -resistance_aware -allow_congestion
  put_back_wide_rules $wide_rules
  check_overflow $stage $overflow_limit
}
proc check_overflow {stage limit} {
  global build_dir
  set overflow [gcell_overflow]
  puts "Edits: $overflow tracks over capacity after the incremental global route (limit $limit)"
  if {$overflow > $limit} {
    write_db $build_dir/${stage}_congested.odb
    error "incremental global routing left $overflow tracks over capacity, more than $limit"
  }
}
