source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# One mode and one corner a session, as sign-off times them, written back with
# every variable and procedure resolved, so that the file stands alone. The
# session reads the level's extracted parasitics, so each port budget's
# reference pin is the register nearest the mean clock arrival at that corner,
# the one that sign-off's own session of the mode and corner names. Read
# without parasitics, the ranking had no wire delay, and every core-clock port
# delay named an idle spare flop; with both corners in one session it named a
# register of neither corner's choice, 2.1 ps from sign-off's at SS. The clock
# gates' libraries are those of the flow's shift sessions (clock_gate_libraries),
# so that in shift mode the registers behind a gate have their clock, as they
# have in sign-off.
set corner $::env(CORNER)
suppress_message STA 1212
foreach lef [kit_lefs] {
  read_lef $lef
}
foreach block $hard_blocks {
  read_lef [hard_block_view $block lef]
}
foreach library [clock_gate_libraries $corner $::env(OUT_DIR)/lib] {
  read_liberty $library
}
foreach block $hard_blocks {
  read_liberty [hard_block_view $block $corner]
}
set_thread_count $::env(NUM_THREADS)
open_stage final
read_spef $::env(OUT_DIR)/final.spef
set ::clock_tree_built 1
read_sdc constraints/$design.$::env(MODE).sdc
write_sdc -no_timestamp $::env(OUT_DIR)/handoff/$design.$::env(MODE).$corner.sdc
