source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS
open_stage route_detail

# THRESHOLD SWAPS
# The swaps chosen by the routed ECO sessions, the functional one's first and
# then the shift-mode hold session's, on the routed database as the detailed
# router left it.
set block [ord::get_db_block]
foreach file {route_eco.swaps route_eco_shift.swaps} {
  set count 0
  set stream [open $::env(OUT_DIR)/$file]
  while {[gets $stream line] >= 0} {
    # Split, not read as a list, which would drop the escapes of bus brackets.
    lassign [split $line " "] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
      error "route_eco: cannot swap $name to $master"
    }
    incr count
  }
  close $stream
  puts "route_eco: $count swaps of $file applied"
}
save_stage route_eco
