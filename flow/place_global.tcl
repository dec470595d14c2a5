source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS
open_stage floorplan
read_constraints func
set_routing_layers_of_block
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# The floorplan's fences hold each unit behind its pins.
global_placement -density $place_density -timing_driven -routability_driven

save_stage place_global
estimate_parasitics -placement
report_stage place_global
