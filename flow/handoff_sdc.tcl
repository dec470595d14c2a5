source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# One mode a session, written back with every variable and procedure resolved,
# so that the file stands alone. The session has both timing corners and the
# level's extracted parasitics for each, as sign-off times it, so that each port
# budget's reference pin is the register nearest the mean clock arrival at SS
# and at FF together. Read without parasitics, the ranking had no wire delay,
# and every core-clock port delay named an idle spare flop.
load_kit {SS FF}
open_stage final
foreach corner {SS FF} {
  read_spef -corner $corner $::env(OUT_DIR)/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.$::env(MODE).sdc
write_sdc -no_timestamp $::env(OUT_DIR)/handoff/$design.$::env(MODE).sdc
