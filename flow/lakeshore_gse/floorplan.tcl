set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILE SIZE
# Taken from the tile's abstract, so the outline follows the tile's own floorplan.
set tile_master [[ord::get_db] findMaster gse_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# SOUTH STRIP
# Each bank port slice sits under the tile pins it feeds, and the links rise
# straight on M7, so the densest part of the strip lies under a column's vector
# pins: the vector slices of its lower and upper tile (their share of the bank
# port cells, by port count) with a port buffer for each of their ports. The
# strip is as high as they need there at the strip's fill, in whole row pairs.
set bank_patterns {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend bank_patterns [format $bank_port_cells $tile]
}
set bank_area [cell_area $bank_patterns]
set query_area [cell_area $query_cells]
set vector_pins 0
set vector_west 1e9
set vector_east -1e9
foreach mterm [$tile_master getMTerms] {
  if {![regexp {^vec_(valid|ready|last|data)} [$mterm getName]]} {
    continue
  }
  incr vector_pins
  set box [$mterm getBBox]
  set vector_west [expr {min($vector_west, double([$box xMin]) / $dbu)}]
  set vector_east [expr {max($vector_east, double([$box xMax]) / $dbu)}]
}
set tile_ports [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] bank_*]] / 8}]
set column_area [expr {$bank_area / 4}]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
set vector_area [expr {$column_area * $vector_pins / $tile_ports + 2 * $vector_pins * $buffer_area}]
set strip_height [expr {ceil($vector_area / ($strip_fill * ($vector_east - $vector_west)) / 0.54) * 0.54}]
set margin 1.08
set core_width [expr {ceil((4 * $tile_width + 3 * $channel_width + 2 * $end_width) / 0.432) * 0.432}]
set spine [expr {ceil($spine_height / 0.54) * 0.54}]
set core_height [expr {$strip_height + 2 * $tile_height + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "tile %.3f x %.3f um, vector pins %.1f to %.1f um, strip %.2f um (%.0f um2 under a column's vector pins), spine %.2f um" \
  $tile_width $tile_height $vector_west $vector_east $strip_height $vector_area $spine]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# TILES
# Two rows of four facing the spine. The upper row is mirrored about X so its
# spine edge faces down, and the east half of each row about Y, so every tile's
# message and candidate pins (east end of the spine edge in R0) face the centre.
set core_west [expr {$margin}]
set core_south [expr {$margin}]
set core_east [expr {$margin + $core_width}]
set core_north [expr {$margin + $core_height}]
set centre [expr {$margin + $core_width / 2}]
set lower_row [expr {$core_south + $strip_height}]
set spine_south [expr {$lower_row + $tile_height}]
set spine_north [expr {$spine_south + $spine}]
set upper_row $spine_north
set first_column [expr {$centre - 2 * $tile_width - 1.5 * $channel_width}]
set orientations {R0 R0 MY MY MX MX R180 R180}
set tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
  set name [format $tile_instance $tile]
  set column [expr {$tile % 4}]
  set x [expr {$first_column + $column * ($tile_width + $channel_width)}]
  set y [expr {$tile < 4 ? $lower_row : $upper_row}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orientations $tile]
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lappend tiles $inst
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ROWS AND TAPS
# No rows within the keep-out around each tile, and a tap at least every 25 um
# of every remaining row, in the channels too. Above and below a tile the rows
# keep one row pair more: pdngen ends the straps over the spine and the strip at
# their first via outside the tiles' supply halo, and with rows from the
# keep-out on the spine's lowest row had its VSS rail meet no strap between the
# channels (78 um from a strap via at most; VSS dropped 13.45% there with the
# shift load). The floorplan check holds every rail to 12 um from a strap via.
cut_rows -halo_width_x $macro_keepout -halo_width_y $row_keepout_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $row_keepout_y

# POWER GRID
# Rails on M1 and M2, M5 and M6 straps over the standard cells, M7 straps over
# everything, down to the tiles' M6 supply pins and to the spine and strip, and
# an M8/M9 mesh under the bumps.
# The strip's top row pair holds the inverters that drive the tiles' vector
# pins, 256 a tile under 56 um of pins, toggling with every random beat. With
# M5 straps every 10.8 um each via stack down to those rails carried about
# 0.3 mA, and that VDD rail dropped 5.96% with the functional load at sign-off.
# The M5 straps are therefore every 3.6 um, over the whole top since pdngen
# draws them from edge to edge, and the strip has one more M6 pair at its top
# row pair. Each M6 pair across the strip took horizontal tracks from the
# query broadcast's wires at the strip's centre, so a second one midway, worth
# 0.08% of drop, was left out.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
set strip_rows_top [expr {$strip_height - $row_keepout_y}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset [expr {$strip_rows_top - 1.08}] -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4

# BUMP MESH
# The bumps are taken as an array on a 50 um pitch centred on the die, VDD and
# VSS alternating along both axes, each on a 20 um landing pad, with as many
# rows and columns as have their pads on the die. An array of whole 50 um cells
# (12 x 4) left the south 44 um without a bump, where the strip draws 60% of
# the top's power, and the strip's VDD read about 0.6% more (estimates in
# runs/2026-12-22-top-strip-drop.rst). Under every
# column of pads M9 has two VSS and VDD pairs, so that a pad covers two straps
# of its own supply, and one pair midway between columns. M8 does the same under
# the rows. Both layers take straps of at most 2 um, with 1 um between wide
# straps, so the straps are 1.8 um wide at 1.2 um spacing. The two pairs under a
# pad stand 4 um apart: pdngen dropped the first strap of a pair placed 1.2 um
# from the pair before it.
set bump_pitch 50.0
set bump_pad 20.0
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_west [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_south [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
puts [format "bumps: %d x %d from (%.2f, %.2f) um, pitch %.0f um" \
  $bump_columns $bump_rows $bump_west $bump_south $bump_pitch]
set strap_width 1.8
set strap_spacing 1.2
set pair [expr {2 * ($strap_width + $strap_spacing)}]
foreach {layer first} [list M9 [expr {$bump_west - $margin}] M8 [expr {$bump_south - $margin}]] {
  foreach shift [list [expr {-1.5 * $pair}] [expr {0.5 * $pair - 2.0}] \
    [expr {0.5 * $bump_pitch - 0.5 * $pair}]] {
    add_pdn_stripe -grid top -layer $layer -width $strap_width -spacing $strap_spacing \
      -pitch $bump_pitch -offset [expr {fmod($first + $shift + $bump_pitch, $bump_pitch)}]
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -macro -name tiles -cells gse_tile -voltage_domains CORE \
  -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# BANK PORTS
# Each bank port lies on the south edge under the tile pin it feeds, so its link
# runs straight up on M7 over the lower row. A column holds the ports of its
# lower and upper tile, interleaved in the order of their tile pins, as two groups:
# the vector link, and the requests with the adjacency link.
set bus_width [dict create vec_data 256 adj_data 64 vec_req_vertex 32 adj_req_vertex 32 adj_mask 2]
set column_ports [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^bank_(\w+?)(?:\[(\d+)\])?$} $port -> base bit]} {
    continue
  }
  set width [expr {[dict exists $bus_width $base] ? [dict get $bus_width $base] : 1}]
  set bit [expr {$bit eq "" ? 0 : $bit}]
  set tile [expr {$bit / $width}]
  set pin [expr {$width > 1 ? "$base\[[expr {$bit % $width}]\]" : $base}]
  set box [[[lindex $tiles $tile] findITerm $pin] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set group [expr {[string match vec_* $base] && ![string match vec_req_* $base] ? "vector" : "queue"}]
  dict lappend column_ports [expr {$tile % 4}],$group [list $x $tile $port]
}
dict for {key entries} $column_ports {
  set entries [lsort -real -index 0 [lsort -integer -index 1 $entries]]
  set from [expr {[lindex $entries 0 0] - 0.5}]
  set to [expr {[lindex $entries end 0] + 0.5}]
  place_pin_row [lmap entry $entries {lindex $entry 2}] south $pin_layer_south $from $to
}

# CORE CLOCK AND RESET
# At the south centre, where the tree starts between the two inner columns.
place_pin_row {core_rst_n core_clk} south $pin_layer_south [expr {$centre - 1.0}] [expr {$centre + 1.0}]

# WEST END
# Controller ports at the spine, next to the crossbar's row; ring, test and the
# top's and lower row's scan ports beside the lower row; the upper row's scan
# ports beside the upper row.
set control_pins [concat ctl_qry_valid ctl_qry_ready ctl_qry_last [bus_bits ctl_qry_data 0 255] \
  ctl_seed_valid ctl_seed_ready [bus_bits ctl_seed_data 0 79] \
  ctl_cand_valid ctl_cand_ready ctl_cand_last ctl_cand_empty [bus_bits ctl_cand_data 0 55] ctl_idle]
place_pin_row $control_pins west $pin_layer_west [expr {$spine_south + 1.0}] [expr {$spine_north - 1.0}]
set lower_pins [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 15] \
  ring_out_valid [bus_bits ring_out_data 0 15] scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_en test_mode \
  [bus_bits scan_in 0 39] [bus_bits scan_out 0 39]]
set upper_pins [concat [bus_bits scan_in 40 71] [bus_bits scan_out 40 71]]
place_pin_row $lower_pins west $pin_layer_west [expr {$lower_row + 2.0}] [expr {$spine_south - 2.0}]
place_pin_row $upper_pins west $pin_layer_west [expr {$upper_row + 2.0}] [expr {$core_north - 2.0}]

# UNITS
# Fenced for global placement by instance name: each column's bank slices (its
# lower and upper tile's) in the strip under it, the query broadcast register at
# the strip's centre, the crossbar at the spine's centre with the home queue
# west of it, the controller port and the top ring node at the spine's west end,
# beside their ports. A box is as wide as its cells need at the fill of its area.
set crossbar_area [cell_area $crossbar_cells]
set home_area [cell_area $home_cells]
set west_area [cell_area $west_cells]
set query_width [expr {max($channel_width, $query_area / ($strip_fill * $strip_height))}]
set query_west [expr {$centre - $query_width / 2}]
set query_east [expr {$centre + $query_width / 2}]
fence_cells query $query_cells [list $query_west $core_south $query_east $lower_row]
for {set column 0} {$column < 4} {incr column} {
  set box [[lindex $tiles $column] getBBox]
  set west [expr {$column == 0 ? $core_west : double([$box xMin]) / $dbu}]
  set east [expr {$column == 3 ? $core_east : double([$box xMax]) / $dbu}]
  set west [expr {$column == 2 ? max($west, $query_east) : $west}]
  set east [expr {$column == 1 ? min($east, $query_west) : $east}]
  set patterns [list [lindex $bank_patterns $column] [lindex $bank_patterns [expr {$column + 4}]]]
  fence_cells bank_column$column $patterns [list $west $core_south $east $lower_row]
}
set crossbar_west [expr {$centre - $crossbar_area / ($crossbar_fill * $spine) / 2}]
set crossbar_east [expr {$centre + $crossbar_area / ($crossbar_fill * $spine) / 2}]
fence_cells crossbar $crossbar_cells [list $crossbar_west $spine_south $crossbar_east $spine_north]
set home_west [expr {$crossbar_west - $home_area / ($home_fill * $spine)}]
fence_cells home_queue $home_cells [list $home_west $spine_south $crossbar_west $spine_north]
set west_width [expr {max($end_width, $west_area / ($west_fill * $spine))}]
fence_cells west_end $west_cells [list $core_west $spine_south [expr {$core_west + $west_width}] $spine_north]
