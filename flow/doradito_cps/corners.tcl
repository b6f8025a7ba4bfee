# Doradito-CPS corners and clock reports

# Read the kit and macro views at the given corners
# The SRAMs have a typical view only, which serves both corners under the SDC's doubled derate.
proc read_corner_views {corners} {
  suppress_message STA 1212
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}]
    foreach lib [concat $libs $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the database of an earlier stage at both corners
proc load_corners {stage {corners {slow fast}}} {
  read_corner_views $corners
  read_db $::build_dir/$stage.odb
  set_dont_use $::dont_use_cells
  read_constraints
  set_parasitics
  set ::stage_start [clock seconds]
}

# Clock latencies at a set of pins in ps, midway between early and late
proc clock_latencies {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if {[dict exists $corners $corner]} { lappend times [expr {1e12 * [dict get $corners $corner]}] }
    }
  }
  return [lsort -real $times]
}

# Mean of a list of numbers, empty for none
proc mean {values} {
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock pins of the registers that launch into the given pins
proc launch_clock_pins {pins} {
  set found {}
  foreach start [get_fanin -to $pins -flat -startpoints_only] {
    if {[get_property $start name] eq "CLK"} { lappend found $start }
  }
  return $found
}

# Write the insertion delay and skew of each clock at each corner
proc report_clock_tree {file} {
  set out [open $file w]
  puts $out [format "%-8s %-5s %9s %9s %9s %9s %9s" clock corner registers min_ps mean_ps max_ps skew_ps]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner [expr {1e12 * $time}] }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set low [lindex $values 0]
      set high [lindex $values end]
      puts $out [format "%-8s %-5s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
  }
  close $out
  puts [read [set in [open $file]]][close $in]
}

# Write how far each SRAM clock leads its launching registers, and the SRAM input hold slack at the fast corner
proc report_sram_offsets {file} {
  set out [open $file w]
  puts $out [format "%-50s %8s %8s %8s %8s %8s" sram slow_ps fast_ps lead_slow lead_fast hold_fast]
  puts $out "(lead: the earliest launching register's latency less the SRAM clock's)"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set launch [launch_clock_pins $inputs]
    set slow [clock_latencies $clock_pin slow]
    set fast [clock_latencies $clock_pin fast]
    set hold [lmap path [find_timing_paths -path_delay min -corner fast -to $inputs] { sta::time_sta_ui [$path slack] }]
    puts $out [format "%-50s %8.1f %8.1f %8.1f %8.1f %8.1f" $name $slow $fast \
      [expr {[lindex [clock_latencies $launch slow] 0] - $slow}] [expr {[lindex [clock_latencies $launch fast] 0] - $fast}] \
      [expr {[llength $hold] ? [lindex $hold 0] : "nan"}]]
  }
  close $out
  puts [read [set in [open $file]]][close $in]
}
