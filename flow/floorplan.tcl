source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/regions.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS

# NETLIST
read_verilog $::env(OUT_DIR)/synth.v
link_design $design

# SCAN FLOPS
# Synthesis maps to DFFHQN, which has a scan twin of the same size class.
puts "scan flops: [swap_scan_flops scan_en]"

source flow/$design/floorplan.tcl
save_stage floorplan
