# Build of the top's crossing faults. The synthesised top is linked with the
# tile's views and written to the database that sign-off reads, with no floorplan.
source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS

read_verilog $::env(OUT_DIR)/synth.v
link_design $design
save_stage final
