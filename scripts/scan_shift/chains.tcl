# Scan chain netlist and expectations
source flow/doradito_cps/setup.tcl

# Find the database and the chain record that placement wrote
set database [expr {[info exists ::env(SCAN_DATABASE)] ? $::env(SCAN_DATABASE) : "$build_dir/place.odb"}]
set record [expr {[info exists ::env(SCAN_RECORD)] ? $::env(SCAN_RECORD) : "$build_dir/scan_chains.txt"}]
set work $::env(SCAN_WORK)
foreach input [list $database $record] {
  if {![file readable $input]} {
    puts "FAIL: cannot read $input"
    exit 1
  }
}

# Read the database
puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Apply an edit to the design in memory
# The failing cases under tests/cases break a chain this way, and the database itself is never written.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "Applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# Read the chain record
set expected {}
set channel [open $record]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] ne "chain"} continue
  lassign $line - chain domain length
  set flops [lrange $line 4 end]
  if {[llength $flops] != $length} {
    puts "FAIL: record of chain $chain lists [llength $flops] flops, not $length"
    exit 1
  }
  dict set expected $chain [list $domain $flops]
}
close $channel
if {[dict size $expected] != $scan_chains} {
  puts "FAIL: $record holds [dict size $expected] chains, not $scan_chains"
  exit 1
}

# Trace each chain back from its scan output through buffers and inverters
# Every SDFH inverts, since only QN leaves the flop, and so does every inverter on the chain wiring.
proc trace_chain {block chain} {
  set net [[$block findBTerm "$::scan_out_port\[$chain\]"] getNet]
  set flops {}
  set inverters 0
  set start ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set start [$bterm getName] }
    }
    if {$start ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set start "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      if {[string match INV* $master]} { incr inverters }
      set net [[$inst findITerm A] getNet]
    } else {
      set start "[$inst getName] ($master)"
      break
    }
  }
  return [list [lreverse $flops] $inverters $start]
}

# Compare the wiring with the record
set failures 0
set table [open $work/chains.svh w]
set lengths {}
set inversions {}
puts [format "%-6s %-8s %7s %7s %9s  %s" chain clock record wired inverters wiring]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [dict get $expected $chain] domain recorded
  lassign [trace_chain $block $chain] wired inverters start
  set problem ""
  if {$start ne "$scan_in_port\[$chain\]"} {
    set problem "starts at $start"
  } elseif {$wired ne $recorded} {
    set index 0
    while {[lindex $wired $index] eq [lindex $recorded $index]} { incr index }
    set problem "departs from the record at flop $index ([lindex $wired $index])"
  }
  if {$problem ne ""} { incr failures }
  puts [format "%-6d %-8s %7d %7d %9d  %s" $chain $domain [llength $recorded] [llength $wired] $inverters \
    [expr {$problem eq "" ? "as recorded" : "FAIL $problem"}]]
  lappend lengths [llength $recorded]
  lappend inversions [expr {([llength $recorded] + $inverters) % 2}]
}

# Write the chain table for the testbench
# Lengths come from the record, so a chain wired short or long misses its cycle in simulation.
puts $table "localparam int CHAINS = $scan_chains;"
puts $table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit INVERT \[CHAINS\] = '{[join $inversions {, }]};"
close $table

# Write the netlist without taps, fill and other cells that have no signal pins
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $work/netlist.v
puts "Netlist written to $work/netlist.v"
if {$failures} {
  puts "Chain wiring: $failures of $scan_chains chains differ from the record"
  exit 1
}
puts "Chain wiring: all $scan_chains chains as recorded"
