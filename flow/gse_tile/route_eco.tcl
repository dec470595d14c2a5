# THE TILE'S ROUTED ECO
# Settings of the routed ECO's apply session (route_eco_apply.tcl), read after
# the tile's setup and only by that stage.

# Hold buffers in the functional mode, up to 8 ps at SS and FF on the flow's
# extraction: the tile must keep at least 5 ps of hold at FF at sign-off, which
# reads 2 to 3 ps under the flow's figure. The functional mode also times the
# tile's scan steps into SI pins, which sign-off times in every mode (the
# worst hold paths of the second 2026-12-22 build at global route).
set route_eco_hold_repair 1
set routed_hold_margin 8

# The repair's new cells are routed by a new detailed route of the whole tile
# along its guides: the incremental detailed route stopped with DRT-1231 on a
# scan flop's SE pin that the ECO had not touched, in the session and again
# in a fresh one (on another SE pin).
set route_eco_reroute all
