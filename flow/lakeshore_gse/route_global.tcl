# THE TOP'S GLOBAL ROUTE
# The shared global routing stage, with M7 given back over the tiles before
# routing (see tiles.tcl), and without the repair after it.
source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# Hold is repaired at FF once the tree exists, so that corner is loaded too.
load_kit {SS FF}
open_stage $::env(ROUTE_FROM)
read_constraints func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints func
set_dont_use $dont_use_cells

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $min_clock_layer-$route_top_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
give_back_m7

# GLOBAL ROUTE
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(OUT_DIR)/route_global.congestion.rpt -verbose

# NO REPAIR ON GLOBAL-ROUTE PARASITICS
# The shared stage repairs design rules, setup and hold on the global route's
# parasitics with the router in incremental mode. At the top, repair_design
# made no progress in 15 minutes on the first of 72,381 nets (75 minutes
# unfinished in the run before), so the top goes to detailed routing as the
# global router leaves it; after routing only the threshold swaps of the routed
# ECO stage work on its timing.
global_connect
write_guides $::env(OUT_DIR)/route_global.guide

save_stage route_global
estimate_parasitics -global_routing
report_stage route_global
