# The first 40 cells of chain 0 moved to the head of chain 1, so chain 0 is 8%
# shorter than chain 1.
source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]
set moved [lrange [scan_chain_cells 0] 0 39]
set rest [lindex [scan_chain_cells 0] 40]
set head [lindex [scan_chain_cells 1] 0]
set first_input [scan_input_net [lindex $moved 0]]
set head_input [scan_input_net $head]
scan_connect_input $rest $first_input
scan_connect_input [lindex $moved 0] $head_input
scan_connect_input $head [scan_output_net [lindex $moved end]]
write_db $::env(SCAN_CASE_DB)
