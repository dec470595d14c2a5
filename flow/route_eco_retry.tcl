source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/route_eco_lib.tcl

# A ROUTED ECO'S DETAILED ROUTE, AGAIN IN A FRESH SESSION
# An ECO session whose detailed route stopped with DRT-1231 saved its database
# with the stopped pin's net unrouted (route_detail_eco, eco_route_failed), and
# the stage that the route completes in route_eco_retry.next. This session
# routes every net without wires along the guides that the database keeps, and
# saves that stage. It stops in the same way, up to the caller's count of
# retries (flow/eco_session.sh).
set out $::env(OUT_DIR)
set stream [open $out/route_eco_retry.next]
set stage [string trim [read $stream]]
close $stream
file delete -force $out/route_eco_retry.next $out/route_eco.route_stopped
open_stage route_eco_retry
set_thread_count $::env(NUM_THREADS)

# Every net that the router must route has guides: a net of two pins or more
# without wires and without guides would be left open.
set unguided 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    puts "route_eco_retry: [$net getName] has neither wires nor guides"
    incr unguided
  }
}
puts "route_eco_retry: $unrouted nets to route, $unguided of them without guides"
if {$unguided > 0} {
  error "route_eco_retry: $unguided nets without wires have no guides"
}

if {[catch {route_detail_eco $out/route_eco_retry.drc.rpt $out/route_eco_retry.log} message options]} {
  eco_route_failed $stage $message $options
}
save_stage $stage
puts "route_eco_retry: routed, saved as $stage"
