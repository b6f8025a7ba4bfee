# Clock path breakdown
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
set ::clock_tree_built 1

# Open the stage at both corners
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]
if {![file readable $build_dir/$stage.odb]} {
  puts "FAIL: cannot read $build_dir/$stage.odb"
  exit 1
}
load_corners $stage
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Latency at a pin at SS, or nan where the clock does not reach it
proc slow_latency {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} { return nan }
  set times [clock_latencies $pins slow]
  if {![llength $times]} { return nan }
  return [format %.1f [lindex $times 0]]
}

# Count the input pins on a net
proc input_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

# Cells on the clock path of a clock pin, from the port down
# The gate's CLK pin and a buffer's A pin lead up the tree.
proc clock_path {term} {
  set lines {}
  while {1} {
    set inst [$term getInst]
    set net [$term getNet]
    lassign [$inst getLocation] x y
    set pin_name "[$inst getName]/[[$term getMTerm] getName]"
    lappend lines [format "  %8s ps  %-62s %-22s (%6.1f, %6.1f)  net loads %d" [slow_latency $pin_name] $pin_name \
      [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [input_count $net]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend lines "  port [$net getName]"
      break
    }
    set term ""
    foreach name {A CLK} {
      set input [[$driver getInst] findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set term $input
        break
      }
    }
    if {$term eq ""} break
  }
  return [join [lreverse $lines] \n]
}

# Sort the core clock's registers by latency
lassign [::clock_arrival::measure clk] - pins means
set registers {}
dict for {pin corners} $pins {
  lappend registers [list $pin [expr {1e12 * [dict get $corners slow]}]]
}
set registers [lsort -real -index 1 $registers]
set count [llength $registers]
puts [format "clk at SS on %s: %d registers, earliest %.1f ps, mean %.1f ps, latest %.1f ps" $stage $count \
  [lindex $registers 0 1] [expr {1e12 * [dict get $means slow]}] [lindex $registers end 1]]

# Print the trunk buffers
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {![regexp {^clk_(spine|quarter|tap)} $inst]} continue
  set buffer [$block findInst $inst]
  lassign [$buffer getLocation] x y
  puts [format "trunk %-20s (%6.1f, %6.1f)  input %6s ps  loads %d" $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [slow_latency $inst/A] [input_count [[$buffer findITerm Y] getNet]]]
}

# Print the path of the earliest, the median and the latest register
foreach index [list 0 [expr {$count / 2}] [expr {$count - 1}]] {
  lassign [lindex $registers $index] pin latency
  puts [format "register %d of %d, %s, %.1f ps" [expr {$index + 1}] $count [get_full_name $pin] $latency]
  puts [clock_path [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]]
}

# Count registers in 20 ps bins
set bins {}
foreach item $registers {
  dict incr bins [expr {int([lindex $item 1] / 20) * 20}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "bin %d to %d ps: %d registers" $bin [expr {$bin + 20}] [dict get $bins $bin]]
}

# Group the registers by tap, and by whether a clock gate drives them
set taps {}
foreach item $registers {
  lassign $item pin latency
  set term [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  set tap ""
  set gated 0
  while {1} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match clk_tap_* [$inst getName]]} {
      set tap [$inst getName]
      break
    }
    set term [$inst findITerm A]
    if {$term eq "NULL"} {
      set term [$inst findITerm CLK]
      set gated 1
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} break
  }
  dict lappend taps [expr {$tap eq "" ? "none" : $tap}] [list $latency $gated]
}
puts [format "%-10s %9s %8s %8s %8s %9s %8s %9s %8s" tap registers min_ps mean_ps max_ps gated mean_ps ungated mean_ps]
foreach tap [lsort -dictionary [dict keys $taps]] {
  set items [dict get $taps $tap]
  set all [lmap item $items { lindex $item 0 }]
  set gated [lmap item $items { expr {[lindex $item 1] ? [lindex $item 0] : [continue]} }]
  set free [lmap item $items { expr {[lindex $item 1] ? [continue] : [lindex $item 0]} }]
  puts [format "%-10s %9d %8.1f %8.1f %8.1f %9d %8s %9d %8s" $tap [llength $all] [tcl::mathfunc::min {*}$all] [mean $all] \
    [tcl::mathfunc::max {*}$all] [llength $gated] [expr {[llength $gated] ? [format %.1f [mean $gated]] : "-"}] \
    [llength $free] [expr {[llength $free] ? [format %.1f [mean $free]] : "-"}]]
}
