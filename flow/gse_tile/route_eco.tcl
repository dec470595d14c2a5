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

# Shift-mode hold buffers in front of SI pins whose hold at FF is under 9 ps
# after the shift session's swaps (route_eco_shift.tcl): the third 2026-12-22
# build signed off with +3.1 ps in shift mode (scan_in[0] into its chain's
# first SI pin), against the 5 ps that flat timing of the cluster needs, since
# the functional repair above does not time the scan inputs. 9 ps is the swaps'
# own margin (route_eco_hold_margin).
set route_eco_shift_buffer_margin 9
