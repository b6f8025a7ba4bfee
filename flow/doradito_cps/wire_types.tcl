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
