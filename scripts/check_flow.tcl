# Flow check after global placement
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  puts "Reading settings from $::env(CHECK_SETTINGS)"
  source $::env(CHECK_SETTINGS)
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
set failures 0

proc verdict {name passed detail} {
  if {!$passed} { incr ::failures }
  puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
}

# Read the placed design
read_views
read_db $database
set_parasitics
puts "Checking $database"

# Record every object query in the constraints that finds nothing
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command args [string map [list COMMAND $command] {
    set found [uplevel 1 [list original_COMMAND {*}$args]]
    if {![llength $found]} {
      lappend ::empty_queries "[info script]: COMMAND $args"
    }
    return $found
  }]
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
foreach query $empty_queries {
  puts "  matches nothing: $query"
}
verdict "constraints match" [expr {[llength $empty_queries] == 0}] "[llength $empty_queries] empty queries in $sdc_files"

# Check that every endpoint is constrained
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
  puts "  [lindex $problem 0]"
  foreach object [lrange $problem 1 10] {
    puts "    $object"
  }
}
verdict "timing checks" [expr {[llength $problems] == 0}] "[llength $problems] problems from check_setup"

# Check macros for placement, grid, orientation and overlap
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name is not fixed" }
  if {$x % $grid || $y % $grid} { lappend illegal "$name is off the manufacturing grid" }
  if {[$macro getOrient] ni {R0 MY}} { lappend illegal "$name is in [$macro getOrient], its pins leave M4 stubs off track" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] < 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
foreach problem $illegal {
  puts "  $problem"
}
verdict "macros legal" [expr {[llength $macros] == 10 && [llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] problems"

# Check that every supply pin is on its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
verdict "supply pins connected" [expr {$loose == 0}] "$loose loose supply pins"

# Check that the grid reaches every supply pin
foreach net {VDD VSS} {
  set code [catch {check_power_grid -net $net} message]
  verdict "grid $net" [expr {$code == 0}] [expr {$code ? $message : "check_power_grid clean"}]
}

if {$failures} {
  puts "Flow check failed: $failures checks missed"
  exit 1
}
puts "Flow check passed"
