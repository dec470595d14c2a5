# DESIGN RULES
# The top's links run hundreds of microns (controller ports to the spine centre,
# the query beats along the strip, the ring reset to the far tiles), so long wires
# get a repeater at least every max_wire_length, not only where slew fails.
repair_design -max_wire_length $max_wire_length

# SETUP
# Sizing, buffering and threshold swaps on the placed netlist. The repeaters of
# long wires stay: removing them on a critical controller wire left it 300 um
# long with 1.2 ns of slew. Paths still failing after this are reported for the
# RTL rather than forced.
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 100 -skip_buffer_removal

# LEGALISATION
# A repeater on a wire that crosses a tile lands over the tile, up to half a
# tile from the nearest row, beyond the legaliser's usual reach.
set tile_master [[ord::get_db] findMaster gse_tile]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach_x [expr {int(ceil(double([$tile_master getWidth]) / $dbu / 2 + $macro_keepout))}]
set reach_y [expr {int(ceil(double([$tile_master getHeight]) / $dbu / 2 + $macro_keepout))}]
detailed_placement -max_displacement [list $reach_x $reach_y]

# Repeaters moved off the tiles lengthen their wires, so timing is repaired once
# more on the legal placement. The stage legalises the few cells this adds.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 100 -skip_buffer_removal
