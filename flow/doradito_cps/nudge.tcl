# Doradito-CPS moves for the detailed router

# Move each instance that the detailed router stopped on by one site, and drop the wires of its nets
# The router stops with DRT-1231 when none of a pin's access points lies inside the window of one of its workers.
# In run s5 both stopping pins were M2 bars of scan flops that would reach 4 and 11 nm across a window edge, and a
# move of one site takes such a bar across.
proc nudge_instances {file} {
  if {![file readable $file]} return
  set block [ord::get_db_block]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set channel [open $file]
  set names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "nudge: no instance $name"
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set moved 0
    foreach dx [list $step [expr {-$step}]] {
      set clear 1
      foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {[$other_box xMax] <= [$box xMin] + $dx || [$other_box xMin] >= [$box xMax] + $dx} continue
        set clear 0
        break
      }
      if {$clear} {
        $inst setLocation [expr {$x + $dx}] $y
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "nudge: no free site beside $name"
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Nudge: moved $name by [expr {$dx / double([[ord::get_db_tech] getDbUnitsPerMicron])}] um"
  }
}
