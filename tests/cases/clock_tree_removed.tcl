# Remove every buffer of the core clock tree
# Each buffer's loads move to the net that fed it, so the tree collapses onto the port net and its clock gates.
set block [ord::get_db_block]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
    set input [$iterm getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
puts "Removed $removed clock buffers"
