# THE TOP'S GLOBAL PLACEMENT
# The shared global placement stage, except that the resizer's changes during
# timing-driven placement stay virtual. A buffer it adds belongs to no fence, and
# the exclusive fences pushed such buffers out of the units they serve: with the
# changes kept, u_crossbar/place12947 landed at x 574 um, 250 um east of the
# crossbar, and the stage read -3,274 ps. Design repair at the detailed placement
# stage buffers the placed nets instead.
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
global_placement -density $place_density -timing_driven -routability_driven \
  -keep_resize_below_overflow 0

save_stage place_global
estimate_parasitics -placement
report_stage place_global
