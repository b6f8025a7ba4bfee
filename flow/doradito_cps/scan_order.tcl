# Scan chain order along the clock tree

# Order groups of flops along a serpentine through vertical strips of equal flop counts
# Each group is {key x y count}. Groups go up the west half of each strip and down the east half.
proc serpentine_groups {groups strips} {
  set by_x [lsort -real -index 1 $groups]
  set total [tcl::mathop::+ {*}[lmap group $by_x { lindex $group 3 }]]
  set ordered {}
  set strip {}
  set count 0
  set target [expr {double($total) / $strips}]
  foreach group $by_x {
    lappend strip $group
    incr count [lindex $group 3]
    if {$count >= $target * ([llength $ordered] + 1) && [llength $ordered] < $strips - 1} {
      lappend ordered $strip
      set strip {}
    }
  }
  lappend ordered $strip
  set result {}
  foreach strip $ordered {
    set half [expr {[tcl::mathop::+ 0 {*}[lmap group $strip { lindex $group 3 }]] / 2.0}]
    set west {}
    set east {}
    set seen 0
    foreach group $strip {
      if {$seen < $half} { lappend west $group } else { lappend east $group }
      incr seen [lindex $group 3]
    }
    lappend result [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]]
  }
  return $result
}

# Order flops from a start point, each next one the nearest left
proc nearest_order {insts x y} {
  set left [lmap inst $insts { list $inst {*}[$inst getLocation] }]
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Remove buffers and inverters left with no load, and their nets
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Stitch the chains again in the order of the built clock tree
# Flops on one clock net follow each other, so nearly every shift path launches and captures on the same leaf and
# needs no hold buffer. The leaf groups follow the same serpentine as before, each chain keeps its ports and clock
# domain, and the buffers that placement put on the old chain wiring are removed.
proc restitch_scan_chains {chains domains scan_in scan_out report} {
  set block [ord::get_db_block]

  # Trace each chain back from its scan output to find the net at its head and the load at its tail
  # The tail load is the port, or the input of the port buffer that the last flop drives. It stops at the first
  # net that also has other loads, since a buffer above it can carry the last flop to functional logic. In run
  # s3 the last flop of chain 1 reached its port through a buffer that also fed the write data of all eight banks,
  # and moving that buffer's input to the new last flop broke bit 227 of every bank.
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set from [$block findBTerm "$scan_out\[$chain\]"]
    set net [$from getNet]
    set head ""
    set tail ""
    while {$head eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "$scan_in\[$chain\]"} { set head $si_net }
      }
      if {$head ne ""} break
      set loads [expr {[llength [$net getBTerms]] + [llength [lsearch -all -inline -not \
        [lmap term [$net getITerms] { [$term getMTerm] getIoType }] OUTPUT]]}]
      if {$tail eq "" && $loads > 1} { set tail $from }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { error "chain $chain: net [$net getName] has no driver" }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {$tail eq ""} { set tail $from }
        set net [[$inst findITerm SI] getNet]
        set si_net $net
      } elseif {[$inst findITerm A] ne "NULL"} {
        set from [$inst findITerm A]
        set net [$from getNet]
      } else {
        error "chain $chain: [$inst getName] on the chain is neither a scan flop nor a buffer"
      }
    }
    dict set heads $chain $head
    dict set tails $chain $tail
  }

  # Group the scan flops of each domain by the clock net at their pin
  set members [dict create]
  foreach domain $domains {
    dict set members $domain {}
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $members $root]} { error "scan flop [$inst getName] is clocked from '$root', not from $domains" }
    dict lappend members $root $inst
    dict lappend groups [list $root [[[$inst findITerm CLK] getNet] getName]] $inst
  }

  # Share the chains out as the first stitch did
  set total [tcl::mathop::+ {*}[lmap domain $domains { llength [dict get $members $domain] }]]
  set shares {}
  set left $chains
  foreach domain [lreverse [lrange $domains 1 end]] {
    set share [expr {max(1, round(double($chains) * [llength [dict get $members $domain]] / $total))}]
    dict set shares $domain $share
    incr left -$share
  }
  dict set shares [lindex $domains 0] $left

  # Free the scan inputs and the tail loads
  foreach inst [concat {*}[dict values $members]] {
    [$inst findITerm SI] disconnect
  }
  dict for {chain tail} $tails {
    $tail disconnect
  }

  # Connect each chain through its groups, nearest flop first within a group
  set channel [open $report w]
  set chain 0
  foreach domain $domains {
    set domain_groups {}
    dict for {key insts} $groups {
      if {[lindex $key 0] ne $domain} continue
      set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
      set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
      lappend domain_groups [list $insts [mean $xs] [mean $ys] [llength $insts]]
    }
    foreach strip [serpentine_groups $domain_groups [dict get $shares $domain]] {
      set previous [dict get $heads $chain]
      set order {}
      foreach group $strip {
        if {[llength $order]} {
          lassign [[lindex $order end] getLocation] x y
        } else {
          lassign [list [lindex $group 1] 0] x y
        }
        foreach inst [nearest_order [lindex $group 0] $x $y] {
          [$inst findITerm SI] connect $previous
          set previous [[$inst findITerm QN] getNet]
          if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
          }
          lappend order $inst
        }
      }
      [dict get $tails $chain] connect $previous
      puts $channel "chain $chain $domain [llength $order] [lmap inst $order { $inst getName }]"
      puts "Scan chain $chain: [llength $order] flops on $domain in [llength $strip] clock groups"
      incr chain
    }
  }
  close $channel
  puts "Scan restitch: [remove_unloaded_buffers] buffers of the old chain wiring removed"
}
