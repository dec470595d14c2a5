# The Verilog netlist of a stage's database, for the project's checks that read
# a netlist in sta (NETLIST, STAGE, OUT_DIR and BLOCK from the environment).
source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS
open_stage $::env(STAGE)
write_verilog $::env(NETLIST)
