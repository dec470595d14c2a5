# THE TOP'S GLOBAL ROUTE
# The shared global routing stage, with two steps of the top's own: M7 is given
# back over the tiles before routing, and repeaters added by the repair after it
# are lifted off the tiles before they are legalised (see tiles.tcl).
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
estimate_parasitics -global_routing
report_stage route_global_first

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Setup and hold are repaired again on the routed wires; the incremental router
# reroutes only the nets the repair touched.
global_route -start_incremental
repair_design
repair_setup
repair_timing -hold -hold_margin 4
lift_off_tiles
legalise
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/route_global.congestion.rpt
global_connect
write_guides $::env(OUT_DIR)/route_global.guide

save_stage route_global
estimate_parasitics -global_routing
report_stage route_global
