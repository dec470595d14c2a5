source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# Hold is repaired at FF once the tree exists, so that corner is loaded too.
if {$::env(ROUTE_FROM) ne "place_detail"} {
  load_kit {SS FF}
} else {
  load_kit SS
}
open_stage $::env(ROUTE_FROM)
read_constraints func
if {$::env(ROUTE_FROM) ne "place_detail"} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_constraints func
}
set_dont_use $dont_use_cells

# ROUTING LAYERS
# A block without its own router settings routes on its placement layers, with
# 30% of every layer's tracks held back for pin access.
if {![info exists route_top_layer]} {
  set route_top_layer $max_routing_layer
  set route_adjustments [list $min_routing_layer-$max_routing_layer 0.3]
}
set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $min_clock_layer-$route_top_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(OUT_DIR)/route_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_global_first

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The placement estimates miss the detours around the congested spine edge, so
# setup and, once the tree exists, hold are repaired again on the routed wires.
# The incremental router reroutes only the nets the repair touched.
# Where the block's setup sets them, the repair aims under the slew limit and
# above zero setup and hold slack by margins that stand for the difference
# between these estimates and the routed wires (route_slew_margin in percent of
# the limit, route_setup_margin and route_hold_margin in ps).
global_route -start_incremental
repair_design -slew_margin [block_setting route_slew_margin 0]
repair_setup [block_setting route_setup_margin 0]
if {$::env(ROUTE_FROM) ne "place_detail"} {
  repair_timing -hold -hold_margin [block_setting route_hold_margin 4]
  legalise

  # SETUP AFTER HOLD
  # Two hold buffers on the input adj_data[61], once legalised, left that path
  # at -100.9 ps on the tile rebuilt with spare cells. Setup is repaired once
  # more on the legal placement, keeping every buffer in place.
  repair_timing -setup -setup_margin [block_setting route_setup_margin 0] -max_passes 10 \
    -repair_tns 100 -skip_buffer_removal
}
legalise
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/route_global.congestion.rpt

# A FULL ROUTE AFTER THE REPAIR
# After the incremental route the tile's parasitic estimate found pins without
# a route (EST-0026, over a thousand, the new hold buffers' inputs among them)
# and read hold -38.8 ps at FF and setup -6.4 ps where the repair had left
# +4.0 and +14.9 ps; a full global route of the same saved database read
# -4.3 and -12.9 ps. Every net is routed again here, so that the report below
# and the detailed router's guides see complete routes.
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(OUT_DIR)/route_global.congestion.rpt

# NO SECOND REPAIR
# A second repair of setup and hold on the complete routes, followed by another
# full route, was tried on the second 2026-12-22 build: the tile's setup went
# from +13.2 ps after the first repair to -48.9 ps after the second route
# (the push0_q registers into the neighbour queue's entries), and -84.2 ps after
# detailed routing (runs/2026-12-22-global-route-complete.rst). Each full route
# moves nets that the repair did not touch, so the repair's figures do not carry
# into it. The first repair stands alone; the routed ECO mends what routing
# moves.
global_connect
write_guides $::env(OUT_DIR)/route_global.guide

save_stage route_global
estimate_parasitics -global_routing
report_stage route_global
