# Chain 3's 100th flop with its scan enable held low, so it takes its functional
# input while the chain shifts.
source [file join [file dirname [info script]] scan_trace.tcl]
set flop [lindex [scan_chain_cells 3] 99]
set block [ord::get_db_block]
set low [odb::dbNet_create $block shift_case_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] shift_case_tie]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
write_db $::env(SCAN_CASE_DB)
