source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# One mode a session, written back with every variable and procedure resolved,
# so that the file stands alone.
load_kit SS
open_stage final
set ::clock_tree_built 1
read_sdc constraints/$design.$::env(MODE).sdc
write_sdc -no_timestamp $::env(OUT_DIR)/handoff/$design.$::env(MODE).sdc
