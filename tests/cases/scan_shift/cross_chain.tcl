# chain 5 takes its scan input at flop 400 from flop 399 of chain 6, which keeps its own load
set crossed_chain 5
set other_chain 6
set index 400

set flop [lindex $chain_flops($crossed_chain) $index]
set driver [lindex $chain_flops($other_chain) [expr {$index - 1}]]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$driver findITerm QN] getNet]
puts "crossed chain $crossed_chain at [$flop getName] onto [$driver getName] of chain $other_chain"
