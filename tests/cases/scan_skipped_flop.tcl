# Wire one flop of chain 5 out of the chain
# The next flop's scan input takes the skipped flop's scan input net, so chain 5 shifts one cycle early.
set block [ord::get_db_block]
set channel [open $record]
while {[gets $channel line] >= 0} {
  if {[lindex $line 1] eq "5"} { set flops [lrange $line 4 end] }
}
close $channel
set skipped [$block findInst [lindex $flops 100]]
set next [$block findInst [lindex $flops 101]]
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
puts "Chain 5 skips [$skipped getName]"
