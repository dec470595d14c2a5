set design gse_tile
set black_boxes {}
set hard_blocks {}

# SYNTHESIS
# Modules above this many gates keep their own hierarchy, so lanes and queues
# are optimised as units and can be found by instance name.
set keep_hierarchy_min_cost 400

# FLOORPLAN
set target_utilisation 0.58
set aspect_ratio 0.5
set lane_count 32
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set pin_layer_spine M5
set pin_layer_side M4

# PLACEMENT
set place_density 0.70

# REPAIR MARGINS
# The first routed tile (tile sign-off runs of runs/2026-12-20-tile-threshold-swaps.rst)
# missed by what the global-route estimates did not see: 202 pins over the 320 ps
# slew limit at SS (worst 408 ps, 27% over, on placement buffers' nets of 27 to 55
# loads), setup -18.1 ps in the flow's derated view before the threshold swaps
# (behind the input adj_req_ready), and shift-mode hold -1.0 ps at FF on
# msg_in_data[40] after a repair with 4 ps of margin.
set route_slew_margin 25
set route_setup_margin 15
set shift_hold_margin 6
# The tile rebuilt on 2026-12-22 signed off with hold +3.1 ps at FF in func and
# capture (an input, msg_in_data[61], into its register) and +4.2 ps in shift
# (scan_in[2] into a scan flop's SI): sign-off reads about 2 to 3 ps less than
# the flow's margins. Margins of 7 ps at global route (func) and in shift mode
# put 320 hold buffers into the tile at global route, and its incremental route
# then failed on congestion (GRT-0232), so those stay at 4 and 6 ps.
# The rebuilt tile signed off with +1.8 ps of hold at FF in every mode, on a scan
# chain's step into a neighbour-queue entry, and flat timing of the cluster reads
# a block's own hold 4 to 6 ps worse than the block alone. Repair margins of 8 ps
# at global route and in shift mode put 1,897 delay cells into the chains in
# shift mode instead of 1,014, and the global route then failed on congestion
# (GRT-0232), so the routed ECO's threshold swaps take every hold path within
# a margin of zero at FF instead, where only the few paths that routing has
# moved remain: 6 ps left +3.1 ps at sign-off, so 9 ps now.
set route_eco_hold_margin 9
# The routed tile of runs/2026-12-21-rebuild-early-views.rst still had 24 pins
# over the slew limit, all on one net (360 ps at sign-off): the routed ECO
# repairs slew and capacitance on the extracted wires, 10% under the limits, and
# routes the nets it touches again.
set route_eco_repair 1
set route_eco_slew_margin 10
# The repair runs where a pin is within route_eco_trigger_margin (percent) of the
# slew limit at SS or FF: the rebuilt tile, with no pin over 320 ps on the flow's
# extraction, had 14 pins at up to 333.3 ps at FF at sign-off (4% over).
set route_eco_trigger_margin 5

# SCAN
# Chains of this level's own flops, stitched after global placement. The lockup
# latch is the kit's low-transparent latch.
set scan_chain_count 8
set scan_lockup_cell DLLx1_ASAP7_75t_R

# SPARES
# Spare cells for metal-only ECOs, 350 or 0.8% of the tile's 42,000 placed
# cells: 25 clusters of 14 (13 spares and a tie cell) on a 5 x 5 grid.
# The flops are the design's own scan flop, left out of the chains. On a 6 x 5
# grid the global route put the long wires of two port paths (vec_ready,
# vec_query) on M2 and M3 and read -43.8 ps of setup, against -17.3 ps without
# spares and +1.9 ps on this grid.
set spare_prefix spare_
set spare_mix {NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 2 AOI22x1 1 OAI22x1 1 AO22x1 1 SDFHx1 2}
set spare_flavour L
set spare_pitch {24 10}
set spare_halo {0 0}
# The clusters keep 10 um off the core's edges, where the port buffers and the
# inputs' hold buffers go: with the top row of clusters 7 um from the north
# edge, two hold buffers on adj_data[61] were legalised 32 um from the port and
# left that input at -100.9 ps at global route. The pitch keeps a 5 x 5 grid on
# the smaller area.
set spare_edge 10
set spare_clock core_clk

# UNITS BY INSTANCE NAME
# Patterns for get_cells; %d is the lane index or the vec_data bit.
set lane_cells {u_distance_array/g_lane[%d].u_lane/*}
set lane_port_bit {u_distance_array/port_data[%d]*}
set unit_fill 0.65
set distance_array_cells {u_distance_array/*}
set candidate_cells {u_candidate_filter/* u_output_queue/*}
set queue_cells {u_input_queue/* u_expander/* u_visited_filter/* u_neighbour_queue*/* u_vector_fetch/* u_tag_fifo/*}
