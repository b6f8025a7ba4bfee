# Clock tree check
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/clock"}]
file mkdir $work

# Pick the database
# Without a name the latest stage present is checked, from the final layout back to placement.
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
} else {
  set database ""
  foreach stage {final route cts place} {
    if {[file readable $build_dir/$stage.odb]} {
      set database $build_dir/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file readable $database]} {
  puts "FAIL: cannot read the database '$database'"
  exit 1
}

set corners {ss ff}
set modes {func shift}
set insertion_caps {clk 350 axi_clk 420}
set sram_offset_min 50

# Run one session for each corner and mode
# Only one corner is loaded in a session, as in sign-off, because a generated clock's latency mixes corners when
# several are loaded.
if {![info exists ::env(CHECK_CORNER)]} {
  set rows {}
  set failed_sessions {}
  foreach corner $corners {
    foreach mode $modes {
      puts "Session $corner $mode on $database"
      set result $work/clock_${corner}_$mode.txt
      file delete -force $result
      set status [catch {
        exec env CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_DATABASE=$database CHECK_WORK=$work \
        CHECK_EDIT=[expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}] \
          openroad -no_init -no_splash -exit -threads $threads [info script] >@ stdout 2>@ stderr
      }]
      if {![file readable $result]} {
        lappend failed_sessions "$corner $mode (no result)"
        continue
      }
      set channel [open $result]
      lappend rows {*}[read $channel]
      close $channel
      if {$status} { lappend failed_sessions "$corner $mode" }
    }
  }

  # Print every session's figures in one table
  puts ""
  puts [format "%-6s %-6s %-36s %16s %12s  %s" corner mode item measured limit verdict]
  set misses 0
  foreach row $rows {
    lassign $row corner mode item measured limit verdict
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "%-6s %-6s %-36s %16s %12s  %s" $corner $mode $item $measured $limit $verdict]
  }
  if {$misses || [llength $failed_sessions]} {
    puts "Clock check failed: $misses items missed, sessions failed: [expr {[llength $failed_sessions] ? [join $failed_sessions {, }] : "none"}]"
    exit 1
  }
  puts "Clock check passed"
  exit 0
}

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set rows {}
set failures 0

# Record one figure
# Without a tree the figures come from ideal clocks and are shown unjudged, since only the missing tree fails.
proc record {item measured limit passed} {
  if {!$::tree_ok && ![string match "* tree" $item]} {
    set verdict ideal
  } else {
    set verdict [expr {$passed ? "ok" : "FAIL"}]
    if {!$passed} { incr ::failures }
  }
  lappend ::rows [list $::corner $::mode $item $measured $limit $verdict]
  puts [format "%-5s %-36s %16s %12s" $verdict $item $measured $limit]
}

# Read the corner's views and the database
foreach lib [concat [expr {$corner eq "ss" ? $slow_libs : $fast_libs}] $macro_libs] {
  read_liberty $lib
}
suppress_message STA 1212
read_db $database
set block [ord::get_db_block]

# Apply an edit to the design in memory
# The failing case under tests/cases changes the design this way, and the database itself is never written.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Walk each clock network from its port through buffers and clock gates
# Sinks are register and SRAM clock pins. Anything else on the network is listed, since it is not a tree cell.
set tree_pins {}
set widest_nets {}
set ::tree_ok 1
set registers {}
set srams {}
foreach clock_port {clk axi_clk} {
  set buffers 0
  set gates 0
  set others {}
  set widest 0
  dict set registers $clock_port {}
  dict set srams $clock_port {}
  set nets [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        dict lappend srams $clock_port $iterm
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
        dict lappend registers $clock_port $iterm
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        incr gates
        lappend tree_pins $iterm [$inst findITerm GCLK]
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        incr buffers
        lappend tree_pins $iterm [$inst findITerm Y]
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend others "[$inst getName]/$pin"
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set register_count [llength [dict get $registers $clock_port]]
  set sram_count [llength [dict get $srams $clock_port]]
  lappend tree_pins {*}[dict get $registers $clock_port] {*}[dict get $srams $clock_port]
  puts [format "%-8s %6d buffers %4d gates %6d registers %3d SRAMs, widest net %d loads" $clock_port $buffers $gates \
    $register_count $sram_count $widest]
  if {[llength $others]} { puts "         also drives [llength $others] other pins, such as [lrange $others 0 2]" }

  # Call it a tree only with a buffer for every hundred sinks or so
  set sinks [expr {$register_count + $sram_count}]
  if {$sinks > 0 && $buffers * 100 < $sinks} {
    set ::tree_ok 0
    record "$clock_port tree" "$buffers buffers" "[expr {($sinks + 99) / 100}] buffers" 0
    puts "FAIL: no clock tree on $clock_port: $buffers buffers for $sinks clock pins, widest net drives $widest pins"
  } else {
    lappend widest_nets $clock_port $widest
  }
}

# Check that no branch of a built tree is left unbuffered
foreach {clock_port widest} $widest_nets {
  record "$clock_port widest tree net" "$widest loads" "200 loads" [expr {$widest <= 200}]
}

# Read the mode's constraints
# The port budgets in the SDC count from propagated arrivals once a tree exists. Without one the clocks stay ideal
# and the figures below only show that the check runs.
set ::clock_tree_built $tree_ok
set sdc constraints/doradito_cps_$mode.sdc
if {![file readable $sdc]} {
  puts "FAIL: cannot read $sdc"
  exit 1
}
read_sdc $sdc
if {$tree_ok} { set_propagated_clock [all_clocks] }

# Free the scan enable for the clock arrivals
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave every gated register
# without an arrival in shift mode. The enable reaches the clock network only through those gates.
unset_case_analysis [get_ports $scan_enable_port]

# Annotate parasitics
# A routed database is extracted with the platform's rules, an unrouted one is estimated from placement.
set_parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # Pass the extracted parasitics to timing through a file
  # Timing does not read the extraction held in the database, and without this step the wires count as ideal.
  write_spef $work/${corner}_$mode.spef
  read_spef $work/${corner}_$mode.spef
} else {
  estimate_parasitics -placement
}
puts "Timing the $corner corner in $mode mode, [expr {$tree_ok ? "propagated" : "ideal"}] clocks,\
  [expr {$routed ? "extracted" : "estimated"}] parasitics"
sta::worst_slack_cmd max
if {![namespace exists ::clock_arrival]} { source /opt/signoff/sdc.tcl }

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Measure the rising arrival at a clock pin in ps, midway between early and late
proc arrival_ps {iterm} {
  set pin [sta_pin $iterm]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $found] == 0} { return "" }
  return [expr {1e12 * [lindex [dict values [lindex [dict values $found] 0]] 0]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Check insertion delay at every register
set arrival_of {}
set clock_mean {}
foreach {clock_port cap} $insertion_caps {
  set arrivals {}
  foreach iterm [dict get $registers $clock_port] {
    set arrival [arrival_ps $iterm]
    if {$arrival eq ""} continue
    dict set arrival_of [[$iterm getInst] getName] $arrival
    lappend arrivals $arrival
  }
  set count [llength [dict get $registers $clock_port]]
  if {[llength $arrivals] < $count} {
    record "$clock_port arrivals" "[llength $arrivals] of $count" "all" 0
  }
  if {[llength $arrivals] == 0} continue
  set latest [tcl::mathfunc::max {*}$arrivals]
  dict set clock_mean $clock_port [mean $arrivals]
  record "$clock_port insertion max" [format "%.1f ps" $latest] "$cap ps" [expr {$latest <= $cap}]
  record "$clock_port insertion mean" [format "%.1f ps" [mean $arrivals]] "$cap ps" [expr {[mean $arrivals] <= $cap}]
}

# Find the registers on a timing path from or to a signal port
# Every register that captures from an input port, or launches to an output port, through any depth of logic counts,
# the scan chains' first and last registers with them; clocks, resets and the scan enable are not data ports. An
# earlier version counted only the registers within three cells of a port (766 of them on run s10's final database)
# and read -46.3 ps there, where sign-off's clocks check, over 1,478 registers, found the last register of scan chain
# 13 at 53.3 ps early.
proc data_ports {direction} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    if {[get_name $port] in {clk axi_clk rst_n axi_rst_n scan_en}} continue
    lappend ports $port
  }
  return $ports
}
proc flop_name {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}
set port_flops {}
foreach pin [get_fanout -from [data_ports input] -endpoints_only -flat] {
  dict set port_flops [flop_name $pin] 1
}
foreach pin [get_fanin -to [data_ports output] -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} { dict set port_flops [flop_name $pin] 1 }
}

# Check skew at the port registers against the mean arrival of their clock
# The allowance is 5% of the period or 30 ps, whichever is larger, as sign-off counts it for ASAP7.
foreach clock_port {clk axi_clk} {
  set deviations {}
  foreach iterm [dict get $registers $clock_port] {
    set flop [[$iterm getInst] getName]
    if {![dict exists $port_flops $flop] || ![dict exists $arrival_of $flop]} continue
    set deviation [expr {[dict get $arrival_of $flop] - [dict get $clock_mean $clock_port]}]
    lappend deviations $deviation
    if {![info exists earliest_flop] || $deviation < [lindex $earliest_flop 1]} {
      set earliest_flop [list $flop $deviation]
    }
    if {![info exists latest_flop] || $deviation > [lindex $latest_flop 1]} { set latest_flop [list $flop $deviation] }
  }
  set period [expr {1e12 * [[sta::find_clock $clock_port] period]}]
  set allowance [expr {max(0.05 * $period, 30.0)}]
  if {[llength $deviations] == 0} {
    record "$clock_port port registers" "none" [format "%.0f ps" $allowance] 0
    continue
  }
  puts [format "%s port registers: earliest %s %+.1f ps, latest %s %+.1f ps from the mean" $clock_port \
    {*}$earliest_flop {*}$latest_flop]
  unset earliest_flop latest_flop
  set early [tcl::mathfunc::min {*}$deviations]
  set late [tcl::mathfunc::max {*}$deviations]
  record "$clock_port port skew ([llength $deviations] regs)" [format "%+.1f/%+.1f ps" $early $late] \
    [format "+-%.0f ps" $allowance] [expr {max(-$early, $late) <= $allowance}]
}

# Find the SDC's clock path slew limit
# OpenSTA keeps no query for it, so the mode's SDC and the files it sources are read as text.
proc clock_slew_limit {sdc} {
  set limit ""
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s+.*-clock_path} $line -> value]} { set limit $value }
    if {[regexp {^\s*source\s+.*doradito_cps_(\w+)\.sdc} $line -> part]} {
      set nested [clock_slew_limit constraints/doradito_cps_$part.sdc]
      if {$nested ne ""} { set limit $nested }
    }
  }
  return $limit
}

# Check the slew at every pin of the trees
set slew_limit [clock_slew_limit $sdc]
set worst 0.0
set worst_pin ""
foreach iterm $tree_pins {
  set pin [sta_pin $iterm]
  if {$pin eq "NULL" || $pin eq ""} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$slew_limit eq ""} {
  record "clock slew ([llength $tree_pins] pins)" [format "%.1f ps" $worst] "none in SDC" 1
} else {
  record "clock slew ([llength $tree_pins] pins)" [format "%.1f ps" $worst] "$slew_limit ps" [expr {$worst <= $slew_limit}]
}
puts "     worst clock slew at $worst_pin"

# Check that each SRAM is clocked ahead of the registers that drive it
# The offset covers the macros' hold at the fast corner, so only the fast corner is judged.
foreach clock_port {clk axi_clk} {
  foreach iterm [dict get $srams $clock_port] {
    set inst [$iterm getInst]
    set sram_arrival [arrival_ps $iterm]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && $term ne $iterm} { lappend inputs [sta_pin $term] }
    }
    set offsets {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if {[$start is_top_level_port]} continue
      set flop [[sta::sta_to_db_inst [$start instance]] getName]
      if {[dict exists $arrival_of $flop]} { lappend offsets [expr {[dict get $arrival_of $flop] - $sram_arrival}] }
    }
    set name [regsub {(\.u_memory)?\.u_macro$} [$inst getName] ""]
    if {$sram_arrival eq "" || [llength $offsets] == 0} {
      record "offset $name" "unmeasured" "$sram_offset_min ps" 0
      continue
    }
    set least [tcl::mathfunc::min {*}$offsets]
    set judged [expr {$corner eq "ff"}]
    record "offset $name" [format "%.1f ps" $least] [expr {$judged ? "$sram_offset_min ps" : "report"}] \
      [expr {!$judged || $least >= $sram_offset_min}]
  }
}

# Hand the rows to the session that started this one
set channel [open $work/clock_${corner}_$mode.txt w]
puts $channel $rows
close $channel
if {$failures} {
  puts "Clock check at $corner in $mode mode: $failures items missed"
  exit 1
}
puts "Clock check at $corner in $mode mode passed"
