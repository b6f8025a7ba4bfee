# Doradito-CPS wire types for the detailed router
# Re-encode a net's wire with another wire type, keeping every shape
# The detailed router treats a net whose wire starts with a FIXED path as fixed: it neither rips up nor rewrites it.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  # The decoder hands out no patch rectangle in Tcl, so those come from the wire's raw operations.
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op {
      0 - 1 - 2 - 3 {
        set rule ""
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [$decoder getRule]
        }
        set layer [expr {$op == 1 ? "" : [$decoder getLayer]}]
        set junction [expr {$op == 0 ? "" : [$decoder getJunctionValue]}]
        lappend ops [list $op $layer $junction $rule]
      }
      4 { lappend ops [list 4 [$decoder getPoint]] }
      5 { lappend ops [list 5 [$decoder getPoint_ext]] }
      6 { lappend ops [list 6 [$decoder getVia]] }
      7 { lappend ops [list 7 [$decoder getTechVia]] }
      8 {
        lappend ops [list 8 [lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend ops [list 9 [$decoder getITerm]] }
      10 { lappend ops [list 10 [$decoder getBTerm]] }
      default { error "set_wire_type: opcode $op in the wire of [$net getName]" }
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach entry $ops {
    set op [lindex $entry 0]
    switch -- $op {
      0 - 1 - 2 - 3 {
        lassign $entry op layer junction rule
        set args [list]
        switch -- $op {
          0 { set call [list newPath $layer $type] }
          1 { set call [list newPath $junction $type] }
          2 { set call [list newPathShort $junction $layer $type] }
          3 { set call [list newPathVirtualWire $junction $layer $type] }
        }
        if {$rule ne ""} { lappend call $rule }
        $encoder {*}$call
      }
      4 { $encoder addPoint {*}[lindex $entry 1] }
      5 { $encoder addPoint {*}[lindex $entry 1] }
      6 { $encoder addVia [lindex $entry 1] }
      7 { $encoder addTechVia [lindex $entry 1] }
      8 { $encoder addRect {*}[lindex $entry 1] }
      9 { $encoder addITerm [lindex $entry 1] }
      10 { $encoder addBTerm [lindex $entry 1] }
    }
  }
  $encoder end
  return 1
}

# Shapes of a net's wire as {layer xMin yMin xMax yMax}, a via as its box on its bottom and top layers
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { lappend shapes [list [$layer getName] {*}$box] }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

# Keep the other nets off the wide wires of the held trunk nets
# The router sees a fixed wire of the trunk's wide-wire rule at the minimum width: run s6's routing put a via of
# _104780_ 21 nm from clk_quarter_2_out's 0.16 um M7 wire, which sign-off's lvs found as a short and the router
# did not report. An obstruction over each wide shape, grown by the layer's spacing, holds the other nets at
# twice the spacing from it. The obstructions are returned, to be taken out after routing.
proc obstruct_wide_wires {nets layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set obstructions {}
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      lassign $shape name x0 y0 x1 y1
      if {$name ni $layers} continue
      set layer [$tech findLayer $name]
      set grow [$layer getSpacing]
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
  }
  return $obstructions
}

# Lock every instance that a move of up to steps sites could bring within margin of a held net's shape on the
# cell layers, so that no moved pin lands on a fixed wire
# Run s6 moved a flop by one site onto a fixed clock wire, and its SE pin bar on M2 overlapped the wire by 5 nm:
# a short that the router did not report, since both shapes were fixed. The locked instances are returned with
# their former placement status.
proc lock_beside_wires {nets layers steps margin} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr {$steps * $site + $margin}]
  set index [row_index]
  set locked [dict create]
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      lassign $shape name x0 y0 x1 y1
      if {$name ni $layers} continue
      set row_low [expr {(($y0 - $margin) / 270) * 270}]
      for {set row $row_low} {$row < $y1 + $margin} {incr row 270} {
        if {![dict exists $index $row]} continue
        foreach entry [dict get $index $row] {
          lassign $entry low high inst
          if {$high + $reach <= $x0 || $low - $reach >= $x1} continue
          set box [$inst getBBox]
          if {[$box yMax] + $margin <= $y0 || [$box yMin] - $margin >= $y1} continue
          if {[dict exists $locked $inst] || [[$inst getMaster] isBlock]} continue
          dict set locked $inst [$inst getPlacementStatus]
          $inst setPlacementStatus LOCKED
        }
      }
    }
  }
  return $locked
}

# The trunk nets on the wide-wire rule that have a wire
proc trunk_nets_with_wires {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Fix the wires of the given nets and obstruct their wide wires for the time the router runs
# Returns the obstructions, which release_wires takes out again.
proc hold_wires {nets} {
  foreach net $nets { set_wire_type $net FIXED }
  set obstructions [obstruct_wide_wires $nets {M6 M7}]
  puts "Wires: [llength $nets] nets held, [llength $obstructions] obstructions over their wide wires"
  return $obstructions
}
proc release_wires {nets obstructions} {
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  foreach net $nets { set_wire_type $net ROUTED }
}
