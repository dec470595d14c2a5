# OUTLINE
# The core is sized from the cell area after the scan swap, at the starting
# utilisation, twice as wide as high. Height is whole row pairs, width whole
# multiples of the site and the M5 pitch.
set cell_area [cell_area *]
set core_area [expr {$cell_area / $target_utilisation}]
set core_height [expr {ceil(sqrt($core_area * $aspect_ratio) / 0.54) * 0.54}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# SPINE SPANS
# The north edge is shared among three pin groups in the specification's order,
# each as wide as the cells behind it need (lanes and adder tree, queues, candidate
# filter), but never narrower than three M5 tracks a pin.
set lane_patterns {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lane_patterns [format $lane_cells $lane]
}
set lane_area [cell_area $lane_patterns]
set group_area [dict create \
  vector [cell_area $distance_array_cells] \
  queue [cell_area $queue_cells] \
  candidate [cell_area $candidate_cells]]
set vector_pins [concat vec_valid vec_ready vec_last vec_query [bus_bits vec_data 0 255]]
set queue_pins [concat vec_req_valid vec_req_ready [bus_bits vec_req_vertex 0 31] \
  adj_valid adj_ready adj_last [bus_bits adj_mask 0 1] [bus_bits adj_data 0 63] \
  adj_req_valid adj_req_ready [bus_bits adj_req_vertex 0 31] \
  msg_in_valid msg_in_ready [bus_bits msg_in_data 0 79]]
set candidate_pins [concat msg_out_valid msg_out_ready [bus_bits msg_out_data 0 79] \
  cand_valid cand_ready [bus_bits cand_data 0 55] [bus_bits home_bound 0 23] tile_idle]
set group_pins [dict create vector $vector_pins queue $queue_pins candidate $candidate_pins]
set spine_width [expr {$core_width - 1.0}]
set total_area [tcl::mathop::+ {*}[dict values $group_area]]
set fixed 0.0
set free_area $total_area
set span {}
dict for {group area} $group_area {
  set least [expr {0.144 * [llength [dict get $group_pins $group]]}]
  if {$area / $total_area * $spine_width < $least} {
    dict set span $group $least
    set fixed [expr {$fixed + $least}]
    set free_area [expr {$free_area - $area}]
  }
}
dict for {group area} $group_area {
  if {![dict exists $span $group]} {
    dict set span $group [expr {$area / $free_area * ($spine_width - $fixed)}]
  }
}
set west [expr {$margin + 0.5}]
set edges {}
foreach group {vector queue candidate} {
  dict set edges $group [list $west [expr {$west + [dict get $span $group]}]]
  set west [expr {$west + [dict get $span $group]}]
}
lassign [dict get $edges vector] lane_west lane_east
lassign [dict get $edges queue] queue_west queue_east
lassign [dict get $edges candidate] candidate_west candidate_east
puts [format "spine spans: vector %.1f-%.1f, queue %.1f-%.1f, candidate %.1f-%.1f um" \
  $lane_west $lane_east $queue_west $queue_east $candidate_west $candidate_east]

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, with M6 as the supply pins. The drop
# at placement (TT, input activity 0.2, 37 mW) read 0.80% with M5 straps every
# 5.4 um and the lanes at twice that density. The rails between straps set most
# of it, so M5 runs every 2.7 um over the whole tile. The port buffers along
# the spine edge drew from an M5 span of 4.6 um above the last M6 strap, so one
# more M6 strap runs close to that edge. Both together read 0.22%.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$core_height - 1.2}] -number_of_straps 1
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# SPINE PINS
place_pin_row $vector_pins north $pin_layer_spine $lane_west $lane_east
place_pin_row $queue_pins north $pin_layer_spine $queue_west $queue_east
place_pin_row $candidate_pins north $pin_layer_spine $candidate_west $candidate_east

# SIDE PINS
# Clock, reset and ring on the east edge, scan and test on the west edge.
set east_pins [concat core_clk core_rst_n ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 15] \
  ring_out_valid [bus_bits ring_out_data 0 15]]
set west_pins [concat scan_clk scan_en test_mode [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
place_pin_row $east_pins east $pin_layer_side [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]
place_pin_row $west_pins west $pin_layer_side [expr {0.3 * $die_height}] [expr {0.7 * $die_height}]

# LANE COLUMNS
# Lane j sits under its byte of vec_data, with that byte of the port register
# and its query slice, from the spine edge down as far as its cells need.
set core_top [expr {$margin + $core_height}]
set lane_depth [expr {min(0.8 * $core_height, $lane_area / ($unit_fill * ($lane_east - $lane_west)))}]
set lane_bottom [expr {$core_top - $lane_depth}]
set column [expr {($lane_east - $lane_west) / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set west [expr {$lane_west + $lane * $column}]
  set patterns [list [lindex $lane_patterns $lane]]
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend patterns [format $lane_port_bit $bit]
  }
  fence_cells lane$lane $patterns [list $west $lane_bottom [expr {$west + $column}] $core_top]
}

# UNITS BEHIND THEIR PINS
# The adder tree under the lanes; the queues, expander, filter and fetch behind
# the vec_req, adj, adj_req and msg_in pins; the candidate filter and output
# queue behind the msg_out and cand pins. Each fence is as deep as its cells
# need, which leaves the lower part of the east side to the ring node and the
# remaining logic.
proc fence_depth {patterns west east} {
  return [expr {min($::core_height, [cell_area $patterns] / ($::unit_fill * ($east - $west)))}]
}
set depth [fence_depth $distance_array_cells $lane_west $lane_east]
fence_cells adder_tree $distance_array_cells [list $lane_west [expr {max($margin, $lane_bottom - $depth)}] $lane_east $lane_bottom]
set depth [fence_depth $queue_cells $queue_west $queue_east]
fence_cells queues $queue_cells [list $queue_west [expr {$core_top - $depth}] $queue_east $core_top]
set depth [fence_depth $candidate_cells $candidate_west $candidate_east]
fence_cells candidate $candidate_cells [list $candidate_west [expr {$core_top - $depth}] $candidate_east $core_top]
