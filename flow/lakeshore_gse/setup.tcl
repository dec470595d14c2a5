set design lakeshore_gse
set black_boxes {gse_tile}
set hard_blocks {gse_tile}

# SYNTHESIS
set keep_hierarchy_min_cost 400

# FLOORPLAN
# Layers: the tiles route up to M6, so M7 is the top's own layer for the links
# over the lower row; M8 and M9 carry only the power mesh.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set pin_layer_south M5
set pin_layer_west M4
set channel_width 10.0
set spine_height 60.0
set end_width 12.0
# The strip's cells sit thinner than the spine's, because the query broadcast
# bus runs along the strip over the vector slices and took over half of its
# horizontal wiring at the first global route.
set strip_fill 0.45
set spine_fill 0.55
set macro_keepout 1.0

# GLOBAL ROUTING
# The global router gives the top routing layer no capacity over a block that
# obstructs the layer below it, so with M7 on top the bank links found no track
# over the lower row. M8 joins the range with every track held back, which opens
# M7 over the tiles and keeps signals off M8. M7 holds back nothing, since the
# top has no cell pin on it and its links over the tiles need no via on the way.
set route_top_layer M8
set route_adjustments {M2-M6 0.3 M7 0.0 M8 1.0}

# PLACEMENT
set place_density 0.65
# Longest wire without a repeater (um). The kit's average signal wire (32 ohm and
# 0.17 fF a micron) adds about 20 ps of its own over 100 um, and four times that
# over 200 um.
set max_wire_length 100

# UNITS BY INSTANCE NAME
# Patterns for get_cells; %d is the tile index.
set tile_instance {u_tile%d}
set bank_port_cells {g_bank[%d].u_bank_port/*}
set query_cells {u_query_bcast/*}
set spine_cells {u_crossbar/* u_home_queue/*}
set west_cells {u_ctl_port/* u_ring_node/*}
