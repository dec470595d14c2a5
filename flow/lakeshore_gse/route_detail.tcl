# THE TOP'S DETAILED ROUTE
# The shared detailed routing stage with the router's passes capped. From the
# global route with 364 of overflow, the uncapped router went from 33,090 to 262
# violations in 15 passes over 2 h 46 min (13 threads) and had not stopped; the
# last six passes took 28 minutes for 299 -> 262. Twelve passes save a database
# with the shorts that remain, for the routed ECO, the final stage and sign-off
# to report.
source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS
open_stage route_global
read_constraints func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints func

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $::env(OUT_DIR)/route_detail.drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter 12

# ANTENNAS
# The kit's technology file has no antenna rules, so this is expected to find none.
check_antennas -report_file $::env(OUT_DIR)/route_detail.antenna.rpt

save_stage route_detail
