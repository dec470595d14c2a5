# SCAN-ENABLE TIMING
# test_mode and scan_en against their 4 ns budget, in the scan-enable view
# (constraints/LEVEL.scan_enable.sdc), where neither port is held constant:
# setup and hold of every path from either port at one corner, on a level's
# routed netlist and parasitics (the tile alone, or the cluster with each tile
# as its netlist). Also the delay from each port to its furthest and nearest
# endpoint, and to each clock multiplexer select that the view holds.
# Run with sta, one corner a session (mk/scripts.mk, make scan-enable-timing).
# Fails on a negative slack, a port without a timed path, a file it cannot
# read, a driver without parasitics, or a select the view cannot find.
source flow/lib/kit.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc $::env(SDC)
set out $::env(OUT)
set parasitics [expr {!$::env(NO_PARASITICS)}]
set label "scan-enable $level $corner"
file mkdir $out
set report [open $out/$level-$corner.rpt w]
set failures {}
set ports {scan_en test_mode}

proc note {line} {
  puts $line
  puts $::report $line
}

proc fail {message} {
  lappend ::failures $message
  note "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures] > 0} {
    note "$::label: FAIL ([llength $::failures] failed)"
    close $::report
    exit 1
  }
  if {!$::parasitics} {
    note "$::label: NOT A PASS, development run without parasitics"
    close $::report
    exit 1
  }
  note "$::label: PASS"
  close $::report
  exit 0
}

# INPUTS
set netlists [list $::env(TILE_NETLIST)]
set spefs [list $::env(TILE_SPEF)]
if {$level eq "lakeshore_gse"} {
  lappend netlists $::env(TOP_NETLIST)
  lappend spefs $::env(TOP_SPEF)
}
set inputs [list {*}$netlists $sdc {*}[corner_libraries $corner]]
if {$parasitics} {
  lappend inputs {*}$spefs
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $failures] > 0} {
  finish
}
note "netlists [join $netlists { and }], constraints $sdc"

foreach library [clock_gate_libraries $corner $out/lib] {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
suppress_msg 198
link_design $level
set tiles {}
if {$level eq "lakeshore_gse"} {
  set tiles [get_cells * -filter "ref_name == gse_tile"]
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] tile instances, not 8"
    finish
  }
}

# PARASITICS
# The top's file is read again after the constraints, since the port loads
# that they set are timed wrongly until then.
proc read_parasitics {path file} {
  set arguments [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$arguments $file} message]} {
    fail "cannot read $file: $message"
    finish
  }
}
set own_spef [expr {$level eq "lakeshore_gse" ? $::env(TOP_SPEF) : $::env(TILE_SPEF)}]
if {$parasitics} {
  set ::clock_tree_built 1
  read_parasitics "" $own_spef
  foreach tile $tiles {
    read_parasitics [get_full_name $tile] $::env(TILE_SPEF)
  }
} else {
  note "NO PARASITICS: development run with ideal clocks and no wire load; not a sign-off figure"
}

# CONSTRAINTS
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
  finish
}
set held {}
foreach name [lsort [array names ::clock_mux_selects::held]] {
  lappend held [get_pins $name]
}
if {$parasitics} {
  read_parasitics "" $own_spef
  set_propagated_clock [all_clocks]
  # A driver whose net has no load (an idle spare cell's output) needs none.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $report $annotation
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
    fail "parasitic annotation report not understood"
  } else {
    set section ""
    set missing {}
    set idle 0
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
      set name [string trim $line]
      if {$name eq "" || $section ne "unannotated"} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend missing $name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr idle
      } else {
        lappend missing $name
      }
    }
    note "$unannotated drivers without parasitics, $idle of them without a load"
    if {[llength $missing] + $partial > 0} {
      fail "[llength $missing] drivers with loads but without parasitics and $partial with some loads without [join [lrange $missing 0 4] { }]"
    }
  }
}

# SELECTS
# Each partition has two clock multiplexers, each with its selects.
set partitions [expr {1 + [llength $tiles]}]
note "[llength $held] clock multiplexer selects held at the shift setting's value"
if {[llength $held] < 2 * $partitions} {
  fail "[llength $held] clock multiplexer selects held, fewer than two for each of $partitions partitions"
}

# The delay of a path from its start point, in ps.
proc path_delay {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  return [expr {$last - $first}]
}

proc endpoint_name {path} {
  return [get_full_name [get_property $path endpoint]]
}

# ONLY THE TWO PORTS
# Every other path of the view is timed in the three modes, so paths from the
# registers and the other inputs are false here, and every path that is left
# starts at test_mode or scan_en. (A search with -from one port, which would
# need none of this, did not end within minutes on the tile.)
set others {}
foreach port [all_inputs] {
  if {[get_name $port] ni $ports} {
    lappend others $port
  }
}
set_false_path -from [concat $others [all_registers -clock_pins]]

# SLACK AND DELAY
# Setup counts at SS, hold at both corners. For each port: the worst slack,
# the failing endpoints and the delay from the pin of the worst path, which at
# SS in setup is the latest and at FF in hold the earliest arrival of the
# worst-placed endpoints.
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set names [dict create max setup min hold]
set reached [dict create]
foreach check $checks {
  set name [dict get $names $check]
  set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set found [dict create]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    if {$start ni $ports} {
      fail "$name path from $start, which the view should not time"
      break
    }
    set slack [get_property $path slack]
    if {![dict exists $found $start]} {
      dict set found $start [list $path 0 0]
    }
    lassign [dict get $found $start] worst count failing
    incr count
    if {$slack < 0} {
      incr failing
    }
    dict set found $start [list $worst $count $failing]
    if {$start eq "scan_en"} {
      dict set reached $check [endpoint_name $path] 1
    }
  }
  foreach port $ports {
    if {![dict exists $found $port]} {
      fail "no timed $name path from $port"
      continue
    }
    lassign [dict get $found $port] path count failing
    set slack [get_property $path slack]
    note [format "%s %s from %s: %d endpoints, worst slack %.1f ps at %s, path delay %.1f ps from the pin, %d failing" \
      $label $name $port $count $slack [endpoint_name $path] [path_delay $path] $failing]
    if {$slack < 0} {
      fail [format "%s slack %.1f ps from %s" $name $slack $port]
    }
  }
}

# EVERY ENABLE TIMED
# Each scan flop's SE pin and each clock gate's test enable must be an
# endpoint of scan_en in every check; idle spare flops have SE tied off and are
# left out.
set enables {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
  if {![string match spare_* [get_property [get_cells -of_objects $pin] name]]} {
    lappend enables [get_full_name $pin]
  }
}
set flops [llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]
if {$flops == 0} {
  fail "no scan flop in the netlist"
}
foreach check $checks {
  set untimed {}
  foreach pin $enables {
    if {![dict exists $reached $check $pin]} {
      lappend untimed $pin
    }
  }
  note "$label [dict get $names $check]: [llength $enables] scan and clock gate enables, [llength $untimed] without a path from scan_en"
  if {[llength $untimed] > 0} {
    fail "[llength $untimed] enables without a [dict get $names $check] path from scan_en [join [lrange $untimed 0 4] { }]"
  }
}

# SELECT ARRIVALS
# A held select has no arrival of its own, so the delay is read at the driver of
# its net (found by the timing graph, across the tiles' boundaries), where the
# ports' change reaches the select: latest at SS, earliest at FF. It counts
# from the arrival at the ports' own load pins, of the same launches, so the
# figure is the delay from the pins.
proc driver_of {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        set driver [$edge from_pin]
        $edges finish
        return $driver
      }
    }
    $edges finish
  }
  return ""
}

proc pin_arrival {pin check} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${check}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {$check eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

set check [expr {$corner eq "SS" ? "max" : "min"}]
set port_times {}
foreach port $ports {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"] {
    set time [pin_arrival $load $check]
    if {$time ne ""} {
      lappend port_times $time
    }
  }
}
if {[llength $port_times] == 0} {
  fail "no arrival at the ports' load pins"
} else {
  set port_time [tcl::mathfunc::min {*}$port_times]
  foreach pin $held {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      fail "the select [get_full_name $pin] has no driver"
      continue
    }
    if {[get_full_name $driver] in $ports} {
      note [format "%s select %s: on the port %s itself" $label [get_full_name $pin] [get_full_name $driver]]
      continue
    }
    set time [pin_arrival $driver $check]
    if {$time eq ""} {
      fail "no arrival at the select [get_full_name $pin]"
      continue
    }
    note [format "%s select %s: %s delay %.1f ps from the pins, at %s" $label [get_full_name $pin] \
      [dict get $names $check] [expr {$time - $port_time}] [get_full_name $driver]]
  }
}

# WORST PATHS
foreach check $checks {
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$level-$corner.$check.paths
}
note "worst paths in $out/$level-$corner.*.paths"

finish
