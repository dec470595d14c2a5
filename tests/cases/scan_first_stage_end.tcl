# A synchroniser's first stage moved to the end of its chain, behind the chain's
# last flop, so the chain ends on it.
source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set cells [scan_chain_cells $chain]
  set position [lsearch -glob [lmap cell $cells {$cell getName}] *first_stage*]
  if {$position >= 0} {
    break
  }
}
set first [lindex $cells $position]
set second [lindex $cells [expr {$position + 1}]]
set last [lindex $cells end]
set port [scan_successor [scan_output_net $last]]
scan_connect_input $second [scan_input_net $first]
scan_connect_input $first [scan_output_net $last]
scan_connect_input $port [scan_output_net $first]
write_db $::env(SCAN_CASE_DB)
