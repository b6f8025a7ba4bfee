# Scan flop swap and chain stitching

# Trace a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Replace each plain flop by the kit's scan flop of the same drive
# Synchronizer first stages stay plain so that no chain can end on one. The scan enable is joined at stitching,
# after global placement, because a net of 20,000 pins slows timing-driven placement to a halt.
proc swap_scan_flops {skip_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    incr swapped
  }
  puts "Scan swap: $swapped flops replaced, $kept synchronizer flops kept plain"
}

# Order flops along a serpentine through vertical strips, up the west half and down the east half
proc serpentine {insts strips} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  set per_strip [expr {int(ceil(double([llength $by_x]) / $strips))}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set half [expr {[llength $members] / 2}]
    set rising [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set falling [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lappend ordered [lmap item [concat $rising $falling] { lindex $item 0 }]
  }
  return $ordered
}

# Net on a port, made when the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch placed scan flops into chains, one clock domain each
# Each domain gets chains in proportion to its flops. The domain listed last gets the last chains.
proc stitch_scan_chains {chains domains enable_port scan_in scan_out report} {
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set members [dict create]
  foreach domain $domains {
    dict set members $domain {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $members $root]} { error "scan flop [$inst getName] is clocked from '$root', not from $domains" }
    dict lappend members $root $inst
    [$inst findITerm SE] connect $enable_net
  }

  # Share the chains out between the domains
  set total [tcl::mathop::+ {*}[lmap domain $domains { llength [dict get $members $domain] }]]
  set shares {}
  set left $chains
  foreach domain [lreverse [lrange $domains 1 end]] {
    set share [expr {max(1, round(double($chains) * [llength [dict get $members $domain]] / $total))}]
    dict set shares $domain $share
    incr left -$share
  }
  dict set shares [lindex $domains 0] $left

  # Cut the tie cells off the scan outputs
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "$scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    if {$tie_net eq "NULL"} continue
    $bterm disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  # Connect each chain from its scan input to its scan output
  set channel [open $report w]
  set chain 0
  foreach domain $domains {
    foreach order [serpentine [dict get $members $domain] [dict get $shares $domain]] {
      set previous [port_net $block "$scan_in\[$chain\]"]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
          [$inst findITerm QN] connect $previous
        }
      }
      [$block findBTerm "$scan_out\[$chain\]"] connect $previous
      puts $channel "chain $chain $domain [llength $order] [lmap inst $order { $inst getName }]"
      puts "Scan chain $chain: [llength $order] flops on $domain"
      incr chain
    }
  }
  close $channel
}
