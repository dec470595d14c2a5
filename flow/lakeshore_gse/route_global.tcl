# THE TOP'S GLOBAL ROUTE
# The shared global routing stage, with M7 given back over the tiles before
# routing (see tiles.tcl), and with its own repair after it.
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
set edge_blockages [block_m7_over_tile_edges]

# HORIZONTAL LAYERS IN THE STRIP
# At the strip's centre the query beats come back from their waypoints to the
# broadcast registers, and the broadcast leaves for the slices. With 30% of
# every horizontal layer held back, the global router sent those wires up on M7
# over tile 2 and west on M6 over its edge into the centre channel, on gcells
# of no capacity, and the detailed router left shorts against the tile there
# (155 of the 321 violations of the last top route, and the VDD to VSS short of
# its LVS trace). M4 and M6 have no cell pins, so they hold back less.
#
# In the strip itself they hold back nothing. On the density build (commit
# 33bb2f0) the detailed router ended with 8 violations, all shorts on M6 at
# tile 2's west edge on four nets (a test_mode repeater net, the core reset
# distribution, a scan step and a query beat from its waypoint): each had been
# sent from the centre channel over the tile's south-west corner, down on M7
# just inside the tile and across its edge on M6, where the tile's obstruction
# leaves no capacity, because the strip's horizontal layers were full at
# x = 320 um (under the tile's corner, 24 wires on 23 tracks), where the query
# broadcast runs east and west and the beats come back from their waypoints.
# The first route of that build had 60 of overflow (48 on M6); with M4 and M6
# held back 15% only above the strip, the same route had none (scratch
# sessions on that build's shift-hold database).
#
# Above the strip they hold back 22%. With 15% there the global route put more
# of the crossbar's own wiring on M4 and M6 in its disc at the spine's centre
# (x 290 to 335 um, y 110 to 140 um, where 99% of the guides' length belongs
# to nets with a pin in the disc) than the density build's setting had. First
# routes of this stage's shift-hold database (scratch sessions, the flow's
# layers and blockages) stored, held-back tracks counted, a usage in the disc
# of 0.89 on M4 and 0.83 on M6 with 15% above the strip, against 0.84 and
# 0.74 with 15% on both layers everywhere, and 0.93 to 0.95 on M2 and M3 with
# either. Every detailed route with 15% above the strip was stopped unconverged in
# that disc (610 violations after twelve passes on commit 2a295cb, 491 after
# fifteen on the build of 2026-12-24: 212 on M2, 135 on M3, 80 on M4), where
# the density build's had cleared it by its eighth pass. With 22% above the
# strip the same first route had no overflow and read 0.91 and 0.86, with 7
# points more held back; with 15% everywhere it had 46 of overflow at tile 2's
# west edge. On the database before the scan tree, 30% above the strip left 32
# of overflow where the spine meets the centre channels, and a region of 30%
# over the crossbar's middle besides left 175 in the disc itself.
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
set strip_top 1e12
foreach tile [tile_insts] {
  set strip_top [expr {min($strip_top, [[$tile getBBox] yMin])}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set above_strip [list [expr {[$die xMin] / double($dbu)}] [expr {$strip_top / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set_global_routing_region_adjustment $above_strip -layer M4 -adjustment 0.22
set_global_routing_region_adjustment $above_strip -layer M6 -adjustment 0.22

# GLOBAL ROUTE
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(OUT_DIR)/route_global.congestion.rpt -verbose
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Setup is repaired on the global route's parasitics with the router in
# incremental mode, as in the shared stage. repair_design stays out: at the
# top it made no progress in 15 minutes on the first of 72,381 nets (75 minutes
# unfinished in an earlier run), and the routed ECO repairs slew on the
# extracted wires. repair_timing is quick here: on the global route of the top
# rebuilt with its own clock trunks, unrepaired at -132.2 ps, a scratch session
# took 4 minutes to +9.5 ps with 15 ps of margin (1,345 threshold swaps, 120
# resized cells, 91 buffers, 8 clones), where the routed ECO's swaps alone
# could not have closed it. Its last phase stays out, as after the tree. New
# cells are taken off the tiles before they are legalised. The incremental
# router allows the congestion that the full route left (30 of overflow on
# the rebuilt top): without -allow_congestion it stopped the repair with
# GRT-0232 at its first rerouting. Hold is not repaired here: on the rebuilt
# top (770 endpoints, worst -59.9 ps at FF on the tiles' scan inputs) the hold
# repair had not finished its first report row after 20 minutes (the setup
# repair's 87 buffers and 1,385 resized cells took about 5). The cause was not
# read; the incremental router, which reroutes each new buffer's nets over the
# congested channels, is the likely one. Hold is repaired after detailed
# routing, on the extracted wires (route_hold.tcl).
estimate_parasitics -global_routing
report_stage route_global_first
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin [block_setting route_setup_margin 15] -max_passes 4 -repair_tns 100 \
  -skip_last_gasp -skip_buffer_removal
lift_off_tiles
legalise
global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT_DIR)/route_global.congestion.rpt

# A FULL ROUTE AFTER THE REPAIR
# After the incremental route the tile's parasitic estimate found over a
# thousand pins without a route (EST-0026) and read hold 43 ps and setup 21 ps
# worse than the repair had left; a full global route of the same database did
# not. Every net is routed again, with M7 blocked along the tiles' short edges
# as in the first route, so that the report below and the detailed router's
# guides see complete routes.
set edge_blockages [block_m7_over_tile_edges]
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(OUT_DIR)/route_global.congestion.rpt
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}

# A SECOND REPAIR ON THE FULL ROUTE
# The full route reads some paths well below what the repair left on its
# incremental route: on the top with unit roots (commit 47f3e7d) the repair
# ended at +15.1 ps and the full route read -32.8 ps (TNS -294.9 ps), on the
# crossbar's arbiter state into its output registers through an INVx1 of
# eight loads at 245 ps of slew. A second repair on the full route's
# parasitics, then a full route again, took a scratch session of the same
# database to +0.8 ps (TNS 0) with 51 cells resized and 13 buffers, and the
# last full route left 6 of overflow against 15. The tile's stage keeps no
# second repair (see the shared stage), since there each full route read the
# repaired paths worse again; here the figure above is the second full
# route's own. No global_connect comes before the estimate: with one there,
# the repair stopped with EST-0104 (inconsistent parasitics state).
estimate_parasitics -global_routing
report_stage route_global_full
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin [block_setting route_setup_margin 15] -max_passes 4 -repair_tns 100 \
  -skip_last_gasp -skip_buffer_removal
lift_off_tiles
legalise
global_route -end_incremental -allow_congestion
set edge_blockages [block_m7_over_tile_edges]
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(OUT_DIR)/route_global.congestion.rpt
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}
global_connect
write_guides $::env(OUT_DIR)/route_global.guide

save_stage route_global
estimate_parasitics -global_routing
report_stage route_global
