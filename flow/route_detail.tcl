source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS
open_stage route_global
read_constraints func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints func

# DETAILED ROUTE
# The guides come with the database. Signals stay within the block's routing
# layers, whatever layer the global router was allowed to look at.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# A report after every pass, so that a run stopped early can still be read
# by place and kind.
detailed_route -output_drc $::env(OUT_DIR)/route_detail.drc.rpt -drc_report_iter_step 1 \
  -save_guide_updates -verbose 1

# ANTENNAS
# The kit's technology file has no antenna rules, so this is expected to find none.
check_antennas -report_file $::env(OUT_DIR)/route_detail.antenna.rpt

save_stage route_detail
