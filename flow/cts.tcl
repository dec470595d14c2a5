source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS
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
read_constraints func
estimate_parasitics -placement

# LEGALISATION
detailed_placement
check_placement -verbose

save_stage cts
estimate_parasitics -placement
report_stage cts
report_clock_skew >> $::env(OUT_DIR)/cts.timing.rpt
report_clock_latency >> $::env(OUT_DIR)/cts.timing.rpt
