# THE TOP'S DETAILED ROUTE, CHECKED
# The detailed router ends where its last passes make no progress, and saves
# its database with whatever violations are left. The routed ECO does not read
# the router's report, so this stage stands between them: it reads the report
# line by line and fails on any violation, on any line it does not understand
# and on a missing report.
#
# A mend was tried in its place on the density build (commit 33bb2f0, 8 shorts
# on M6 at tile 2's west edge on four nets, runs/2026-12-23-crossbar-density.rst):
# the four nets lost their wires and were routed again, globally (the router
# took the same way over the tile's corner) and in detail (it stopped with
# DRT-1231 on a crossbar scan flop's SE pin that no changed net touched, with
# the access points computed again and with those kept in the database). The
# cause was mended in the global route instead (route_global.tcl), so only the
# check is kept.
set report $::env(OUT_DIR)/route_detail.drc.rpt
set stream [open $report]
set count 0
while {[gets $stream line] >= 0} {
  set text [string trim $line]
  if {$text eq "" || [string match "srcs:*" $text] || [string match "bbox = *" $text]} {
    continue
  }
  if {![string match "violation type:*" $text]} {
    close $stream
    error "route_detail_check: cannot read line: $text"
  }
  incr count
}
close $stream
if {$count > 0} {
  error "route_detail_check: the detailed route left $count violations ($report)"
}
puts "route_detail_check: no violation in $report"
