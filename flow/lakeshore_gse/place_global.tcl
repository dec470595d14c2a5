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

# REBUFFERING HAZARD
# The resizer's rebuffering inside timing-driven placement stopped with an
# internal error (RSZ-2008, no buffering option for a wire step) on two of the
# load enables of the controller port's query FIFO, which fan out to 514
# register multiplexers. The FIFO's nets keep synthesis' buffering through this
# stage.
set held_nets [get_nets u_ctl_port/u_query/*]
set_dont_touch $held_nets

# GLOBAL PLACEMENT
# The floorplan's fences hold each unit behind its pins.
global_placement -density $place_density -timing_driven -routability_driven \
  -keep_resize_below_overflow 0
unset_dont_touch $held_nets

save_stage place_global
estimate_parasitics -placement
report_stage place_global
