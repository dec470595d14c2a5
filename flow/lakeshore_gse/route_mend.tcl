# THE TOP'S DETAILED ROUTE, MENDED
# The detailed router ends where its last passes make no progress. On the
# density build (commit 33bb2f0) it stopped after 57 passes with 8 violations,
# all shorts on M6 at tile 2's west edge, on four nets (a test_mode repeater
# net, the core reset distribution, a scan step into the strip and a query
# beat from its waypoint). Each had been sent by the global router from the
# centre channel over the tile's south-west corner: down on M7 just inside
# the tile and across its edge on M6, in gcells that the tile's obstruction
# leaves without capacity (the 20 overflowed gcells of that stage at x = 319.2
# to 321.5 um). The detailed router follows the guides, so those shorts
# against the tile's obstruction and its rails cannot go.
#
# Each signal net that the router's report names loses its wires and is routed
# again, globally with the routed ECO's router settings and M7 held off the
# tiles' short edges, then in detail; every other net keeps its wires. The
# stage fails if any violation is left.
#
# Tried on the density build's detailed route (scratch sessions), the stage
# did not mend it: the global route gave the four nets the same way over the
# tile's corner (its congestion report named them in the same gcells; a check
# of their guides against the tiles, since dropped, had read them as mended),
# and
# the detailed route stopped in its first pass with DRT-1231 on a crossbar
# scan flop's SE pin that no changed net touches, both with the access points
# computed again and with those that the database keeps (-no_pin_access). The
# cause was mended in the global route instead (M4 and M6 in the strip, see
# route_global.tcl). The stage stays as the gate after the detailed route:
# with no violation it changes nothing, and with any it stops the flow before
# the routed ECO, which refuses a route with violations.
source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/route_eco_lib.tcl
load_kit SS
open_stage route_detail

set block [ord::get_db_block]
set report $::env(OUT_DIR)/route_detail.drc.rpt

# The nets of the report's violations, read line by line; a line that is not
# understood stops the stage.
proc report_nets {report} {
  set nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    set text [string trim $line]
    if {$text eq "" || [string match "violation type:*" $text] || [string match "bbox = *" $text]} {
      continue
    }
    if {![string match "srcs:*" $text]} {
      close $stream
      error "route_mend: cannot read line: $text"
    }
    foreach source [lrange $text 1 end] {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        if {$name ni {VDD VSS}} {
          dict set nets $name 1
        }
      }
    }
  }
  close $stream
  return [dict keys $nets]
}

set names [report_nets $report]
puts "route_mend: [llength $names] signal nets in the detailed route's violations: $names"
if {[llength $names] == 0} {
  puts "route_mend: nothing to mend"
  exit 0
}

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_mend: no net $name"
  }
  lappend nets $net
}

# GLOBAL ROUTE OF THE NETS
# The nets lose their wires, and the block is routed globally again with the
# routed ECO's router settings (nothing held back on M2 to M6) and M7 held off
# the tiles' short edges. The incremental router does not serve here: with the
# nets' drivers taken off and put back it routed none of them again (the same
# guides, in a scratch session). Only the nets without wires take the new
# guides into the detailed route; every other net keeps its wires.
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_routing_settings
set blockages [block_m7_over_tile_edges]
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(OUT_DIR)/route_mend.congestion.rpt
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
global_connect

# DETAILED ROUTE
# The nets without wires are routed along their new guides; every other net
# keeps its wires. The router takes the access points that the block's
# detailed route saved in the database (-no_pin_access). The stage fails on
# any violation left or any signal net left without wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $::env(OUT_DIR)/route_mend.drc.rpt -drc_report_iter_step 1 -verbose 1 -no_pin_access
set stream [open $::env(OUT_DIR)/route_mend.drc.rpt]
set left [regexp -all -line {^violation type:} [read $stream]]
close $stream
set open [unrouted_nets]
puts "route_mend: $left violations left, [llength $open] signal nets without wires"
if {$left > 0 || [llength $open] > 0} {
  error "route_mend: the detailed route left $left violations and [llength $open] nets without wires [lrange $open 0 4]"
}
save_stage route_detail
