source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/lib/regions.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit SS
open_stage place_global
read_constraints func
set_routing_layers_of_block
set_dont_use $dont_use_cells

# The units are in place, so the fences go before any cell is added.
release_fences

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin.
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement

source flow/$design/eco.tcl

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place_detail
estimate_parasitics -placement
report_stage place_detail
