source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

# Setup is repaired at SS and hold at SS and FF, so both corners are loaded.
load_kit {SS FF}
open_stage place_detail
read_constraints func
set_routing_layers_of_block
set_dont_use $dont_use_cells
estimate_parasitics -placement

source flow/$design/clock.tcl

# PORT BUDGETS AFTER THE TREE
# Budgets count from the mean clock arrival, which exists only once the tree is
# built, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints func
estimate_parasitics -placement
report_stage cts_tree

# SCAN ORDER
puts "scan inputs moved: [order_scan_chains_by_clock $::env(OUT_DIR)/scan_chains.json $::env(OUT_DIR)/scan_chains_ordered.json 16 FF]"
estimate_parasitics -placement

# SETUP
repair_setup

# HOLD
# A small margin covers the routed parasitics. With 10 ps the scan chains' direct
# flop-to-flop steps took 3,392 hold buffers even in clock order, and legalising
# them cost 22% of the wire length; with 4 ps they took 797 and 7%.
repair_timing -hold -hold_margin 4

# LEGALISATION
# Legalising the hold buffers cost 3 to 8 ps of setup on the port paths, so
# setup is repaired once more on the legal placement.
legalise
estimate_parasitics -placement
repair_setup
legalise
check_placement -verbose

# SUPPLIES
# Cells added by placement, the tree and repair join the supply nets.
global_connect

save_stage cts
estimate_parasitics -placement
report_stage cts

# One corner at a time, since a skew or latency figure over both loaded corners
# pairs the slow corner's arrivals with the fast one's.
set report $::env(OUT_DIR)/cts.timing.rpt
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set line "cts $corner: setup WNS [sta::format_time [sta::worst_slack_scene $scene max] 1] hold WNS [sta::format_time [sta::worst_slack_scene $scene min] 1] ps"
  puts $line
  set stream [open $report a]
  puts $stream $line
  close $stream
  report_clock_skew -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}
