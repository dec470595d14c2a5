# PORT SLACKS
# One session: a level's routed netlist with the parasitics of one corner and
# one SDC, with clocks propagated. Writes each port's worst setup and hold slack
# (ps) to SLACKS as "port setup hold", and the reference pins that the port
# delays name to REFERENCES. A port's slack is read on its own buffer beside
# the pin: the load pin of an input port's net, the driver pin of an output's.
# Run with sta (scripts/handoff_sdc_check.sh). Any error ends the session with
# a non-zero exit.
source flow/lib/kit.tcl

set corner $::env(CORNER)
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
# The clock gates' libraries of the flow's shift sessions, so that in shift
# mode the registers behind a gate have their clock, as in sign-off.
foreach library [clock_gate_libraries $corner $::env(OUT)/lib] {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

set stream [open $::env(SLACKS) w]
proc names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_name $port]
  }
  return [lsort $names]
}
foreach {ports direction} [list [all_inputs] input [all_outputs] output] {
  foreach name [names $ports] {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == $direction"]
    puts $stream "$name [worst $pins slack_max] [worst $pins slack_min]"
  }
}
close $stream

# The reference pins as the session resolved them.
set stream [open $::env(REFERENCES) w]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts $stream $name
}
close $stream
puts "port slacks of $::env(SDC) at $corner in $::env(SLACKS)"
exit 0
