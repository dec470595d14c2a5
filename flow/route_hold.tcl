source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/route_eco_lib.tcl

# HOLD ON THE ROUTED WIRES: REPAIR
# The block's hold must hold with margin at sign-off: flat timing of the cluster
# reads a block's own hold 4 to 6 ps worse than the block alone (the rebuilt
# tile signed off with +1.8 ps). The threshold swaps of the routed ECO slow
# cells by one flavour at most and do not touch the capture mode, so after them
# each mode in turn (the environment's MODE, one session each, since one mode's
# constraints can't be replaced by another's in a session) gets hold buffers on
# the extracted wires of route_hold_extract.tcl, at SS and FF, up to the
# block's routed_hold_margin (ps, 7 where its setup sets none); the repair keeps
# setup as it is. Only the nets of the cells it adds or moves are routed again.
set mode $::env(MODE)
set out $::env(OUT_DIR)
if {![file exists $out/route_hold_$mode.needed]} {
  puts "route_hold: $mode needs no repair (route_hold_extract.tcl found no hold path within the margin)"
  exit 0
}
load_kit_clock_gates {SS FF}
open_stage route_eco
read_mode $mode
read_spef $out/route_hold_$mode.spef
report_stage route_hold_${mode}_start

eco_routing_settings
set placed [placed_cells]
global_route -start_incremental
repair_timing -hold -hold_margin [block_setting routed_hold_margin 7]
legalise_changed $placed
estimate_changed_nets $placed
report_stage route_hold_$mode
# A route that stops is saved for a fresh session or marked (eco_route_failed).
file delete -force $out/route_eco.route_stopped $out/route_eco_retry.next
if {[catch {route_changed $placed $out/route_hold_$mode.drc.rpt $out/route_hold_$mode.log} count options]} {
  eco_route_failed route_eco $count $options
}
puts "route_hold: $mode, $count nets routed again"
save_stage route_eco
