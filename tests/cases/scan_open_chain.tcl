# Chain 3 broken open at its 100th flop.
source [file join [file dirname [info script]] scan_trace.tcl]
set flop [lindex [scan_chain_cells 3] 99]
[$flop findITerm SI] disconnect
write_db $::env(SCAN_CASE_DB)
