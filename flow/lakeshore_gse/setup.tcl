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
# The centre channel overflowed at both rows' tile edges (clock root, crossbar
# clocks and the inner tiles' message links), so the channels are drawn just
# under the planned maximum of 12 um; the tiles' origins snap by up to 24 nm.
set channel_width 11.95
# At 60 um the spine's horizontal tracks over the home list overflowed by 1,132
# after ten congestion iterations.
set spine_height 72.0
set end_width 12.0
# The strip's cells sit thinner than the spine's, because the query broadcast
# bus runs along the strip over the vector slices and took over half of its
# horizontal wiring at the first global route. At 0.45 (13.50 um) and at 0.38
# (15.66 um) the strip still overflowed under the inner columns' vector slices,
# where the bus to the outer columns passes (2,916 of the 9,404 left after ten
# congestion iterations at 0.38).
set strip_fill 0.32
# The spine's centre overflowed by 1,741 horizontally over the crossbar and home
# queue at 0.55 in one box, and by 1,132 over the home list at 0.45. The crossbar
# keeps a box at the centre, where the inner tiles' message pins are, and the
# home queue a sparser one west of it, on the way to the controller port. At
# 0.45 the crossbar's box routed globally, but 37% of the detailed router's
# 21,603 violations after its second pass lay in one 25 um square of it, at
# about 25 cell pins per um2 against the routed tile's 15 on average
# (runs/2026-12-22-routed-eco-full-route.rst): at 0.28 the box holds about 16.
set crossbar_fill 0.28
set home_fill 0.35
# The controller port's and ring node's box at the west end.
set west_fill 0.45
set macro_keepout 1.0
# Above and below a tile the rows keep one row pair more than the keep-out
# (floorplan, ROWS AND TAPS).
set row_keepout_y [expr {$macro_keepout + 0.54}]

# GLOBAL ROUTING
# The global router gives the top routing layer no capacity over a block that
# obstructs the layer below it, so with M7 on top the bank links found no track
# over the lower row. M8 joins the range with every track held back, which opens
# M7 over the tiles and keeps signals off M8. M7 holds back nothing, since the
# top has no cell pin on it and its links over the tiles need no via on the way.
set route_top_layer M8
set route_adjustments {M2-M6 0.3 M7 0.0 M8 1.0}

# PLACEMENT
# At a target density of 0.65 the global placer gathered the crossbar's cells
# in a disc at the centre of their box (fill 0.28), at 25 to 31 cell pins per
# um2 in its 5 um squares, and every one of the 3,152 violations left by the
# detailed router of the unit-root build after 13 passes lay in that disc
# (x 295 to 330 um, y 115 to 140 um); squares of 22 pins per um2 or fewer had
# almost none. Instance padding did not move the global placer (the same
# placement to the last cell), and a partial blockage of 60% over the box made
# it diverge (GPL-0305). At 0.5 the same floorplan placed the disc at 17 to 21
# pins per um2 (24.8 at most) for 2.6% more wire length (scratch sessions on
# the unit-root build's floorplan). The other boxes' fills are 0.45 or less.
set place_density 0.5
# Longest wire without a repeater (um). The kit's average signal wire (32 ohm and
# 0.17 fF a micron) adds about 20 ps of its own over 100 um, and four times that
# over 200 um.
set max_wire_length 100

# REPAIR AFTER PLACEMENT
# Repeaters over a tile land up to half a tile (72 x 38 um) from the nearest row.
# Long-wire repeaters stay, and setup repair after the tree works on the worst
# paths only: the first pass over every failing endpoint ran six minutes without
# a change.
set legalise_reach {72 38}
set setup_repair_options {-skip_buffer_removal -repair_tns 0 -max_passes 4}

# REPAIR ON THE ROUTED WIRES
# The top's first sign-off run had 240 pins over the slew limit at SS (worst
# 934 ps) and 7 over the capacitance limit, so the routed ECO repairs the top as
# it does the tile. On the routed top's nets with over 8 fF of extracted wire,
# the extracted capacitance was 1.24 times the Steiner estimate at the median
# and 1.57 at the 90th percentile, so the repair's estimates take 1.6 times the
# kit's wire capacitance.
set route_eco_repair 1
set route_eco_slew_margin 10
set route_eco_wire_scale 1.6
# The incremental router of the routed ECO meets the congestion that the full
# route left. With 30% of M2 to M6 held back, the repair's new nets took
# detours of up to 800 um around full channels on the same routed top (156
# pins over the slew limit on their global-route parasitics); with nothing
# held back, 14.
set route_eco_adjustments {M2-M6 0.0 M7 0.0 M8 1.0}

# DELAY CELLS FOR HOLD
# The kit's list bars every fractional-drive cell (*xp*), the delay cells
# HB1xp67 to HB4xp67 among them, so hold repair strings up plain buffers of about
# 12 ps each at FF. At the top the tiles' scan_in ports in func mode need up to
# 420 ps at FF and took up to 15 buffers each, and shift-mode hold took 1,819
# buffers, which crowd the strip and the channels. The top lists the same cells
# by their leading letters, leaving the delay cells free. Synthesis (Yosys, with
# no OpenROAD namespace) keeps the kit's list, so the netlist has none.
if {[namespace exists ::ord]} {
  source flow/lakeshore_gse/tiles.tcl
  set dont_use_cells {*x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7*
    N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# SCAN
# Chains of this level's own flops, stitched after global placement. The lockup
# latch is the kit's low-transparent latch.
set scan_chain_count 8
set scan_lockup_cell DLLx1_ASAP7_75t_R

# SPARES
# Spare cells for metal-only ECOs, about 1% of the top's own 78,000 placed
# cells: clusters of 14 (13 spares and a tie cell) on a grid of this pitch over
# the rows outside the tiles' keep-out, which are the strip, the spine, the
# channels and the two ends: 59 clusters, 826 cells.
set spare_prefix spare_
set spare_mix {NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 2 AOI22x1 1 OAI22x1 1 AO22x1 1 SDFHx1 2}
set spare_flavour L
set spare_pitch {50 35}
set spare_halo [list $macro_keepout $row_keepout_y]
set spare_clock core_clk

# UNITS BY INSTANCE NAME
# Patterns for get_cells; %d is the tile index.
set tile_instance {u_tile%d}
set bank_port_cells {g_bank[%d].u_bank_port/*}
set query_cells {u_query_bcast/*}
set crossbar_cells {u_crossbar/*}
set home_cells {u_home_queue/*}
set west_cells {u_ctl_port/* u_ring_node/*}
