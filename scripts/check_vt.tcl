# Threshold voltage mix
source flow/doradito_cps/setup.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/place.odb"}]
set slvt_limit 0.25
if {![file readable $database]} {
  puts "FAIL: cannot read $database"
  exit 1
}

# Read the placed design
puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Apply an edit to the design in memory
# The failing case under tests/cases changes the design this way, and the database itself is never written.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Count cells by the flavour suffix of their master
# Macros and cells without signal pins (taps, fill, decap) are not counted.
set counts [dict create SL 0 L 0 R 0]
set unknown {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [llength $unknown]}]
if {$total == 0} {
  puts "FAIL: no standard cells in $database"
  exit 1
}

# Report the mix
puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {SL L R} name {SLVT LVT RVT} {
  puts [format "%-8s %8d %7.2f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "%-8s %8d" total $total]
puts "$physical cells without signal pins left out"

set failures 0
if {[llength $unknown]} {
  incr failures
  puts "FAIL: [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
}
set slvt_share [expr {double([dict get $counts SL]) / $total}]
if {$slvt_share > $slvt_limit} {
  incr failures
  puts [format "FAIL: SLVT is %.2f%% of cells, over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
if {$failures} {
  puts "Vt check failed"
  exit 1
}
puts [format "Vt check passed: SLVT %.2f%% of cells, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
