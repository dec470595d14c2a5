source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS
open_stage route_eco

# The setup swaps of route_late.tcl on the routed ECO's database, which keeps
# its wires: a flavour's layout is the same.
set block [ord::get_db_block]
set count 0
set stream [open $::env(OUT_DIR)/route_late.swaps]
while {[gets $stream line] >= 0} {
  # Split, not read as a list, which would drop the escapes of bus brackets.
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "route_late: cannot swap $name to $master"
  }
  incr count
}
close $stream
puts "route_late: $count swaps applied"
save_stage route_late
