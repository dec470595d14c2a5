# THE TOP'S ROUTED ECO
# Settings of the routed ECO's apply session (route_eco_apply.tcl), read after
# the top's setup and only by that stage.

# Hold buffers in the functional mode, up to 8 ps at SS and FF on the flow's
# extraction, in the apply session, so that their nets are routed with the
# repair's in the one detailed route below: the strip build's global route
# read hold -44.7 ps at FF (commit 2a295cb), and flat timing of the cluster
# reads a block's own hold 4 to 6 ps worse than the block alone.
set route_eco_hold_repair 1
set routed_hold_margin 8

# The repair's new cells are routed by a new detailed route of the whole top
# along its guides, as the tile's are: an incremental detailed route of the
# density build's routed top (four nets rerouted, scratch sessions) stopped in
# its first pass with DRT-1231 on a crossbar scan flop's SE pin that no
# changed net touched, with the access points computed again and with those
# saved in the database. The top's detailed route takes about 75 minutes on
# 14 threads.
set route_eco_reroute all

# Shift-mode hold buffers in front of SI pins whose hold at FF is under 9 ps
# after the shift session's swaps (route_eco_shift.tcl), the tile's margin:
# flat timing of the cluster needs 5 ps of each block's own hold.
set route_eco_shift_buffer_margin 9

# Guides mended before the new detailed route (guide_mends.tcl). The shift
# session (route_eco_shift.tcl) sources this file too and saves no database;
# the apply session saves the mended guides with its route. The apply session
# without the repair (ROUTE_ECO_REPAIR=0) routes nothing, so there the mended
# nets keep their wires, and with them the violations that the mend was for.
source flow/lakeshore_gse/guide_mends.tcl
if {[info exists ::env(ROUTE_ECO_REPAIR)] && $::env(ROUTE_ECO_REPAIR) eq "0"} {
  puts "mend_guides: left out with the repair (ROUTE_ECO_REPAIR=0); no new route follows"
} else {
  mend_guides $route_guide_mends
}
