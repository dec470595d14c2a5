# The first lockup latch taken out, so its chain changes clock branch without one.
source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]
set latch ""
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set latch $inst
    break
  }
}
set next [scan_successor [scan_output_net $latch]]
scan_connect_input [expr {[string match {*dbBTerm*} $next] ? $next : [$next getInst]}] [scan_input_net $latch]
odb::dbInst_destroy $latch
write_db $::env(SCAN_CASE_DB)
