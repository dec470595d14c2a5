# THE TOP'S DETAILED ROUTE
# The router runs until it finishes: a database saved at a cap of passes kept
# its shorts (321 at twelve passes on the recorded build), and the closure
# milestone asks for no cap. From the global route with 364 of overflow, the
# uncapped router had gone from 33,090 to 262 violations in 15 passes over
# 2 h 46 min (13 threads) without stopping; the second 2026-12-22 build had
# 1,932 after eleven passes in 3 h 15 min (7 threads). A report after every
# pass (route_detail.drc.rpt-N.rpt), as in the tile's stage, lets a run that
# is stopped be read by place and kind (scripts/drc_summary.py); without the
# option the top's runs wrote none.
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
detailed_route -output_drc $::env(OUT_DIR)/route_detail.drc.rpt -drc_report_iter_step 1 \
  -save_guide_updates -verbose 1

# ANTENNAS
# The kit's technology file has no antenna rules, so this is expected to find none.
check_antennas -report_file $::env(OUT_DIR)/route_detail.antenna.rpt

save_stage route_detail
