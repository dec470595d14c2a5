# CLOCK MULTIPLEXER SELECTS
# The scan-enable view times test_mode and scan_en as data, so neither port is
# held by case analysis there. Each partition's clock multiplexers are built
# from gates whose select inputs come from those two ports; holding the selects
# at their own pins keeps the clock network defined while the ports stay free.
#
# hold_clock_mux_selects finds the gates by the timing graph: a cell on a clock
# path (reached from a clock source through wires and cells without timing
# checks, so registers, latches and clock gates end the walk) with an input pin
# that is off the clock path and whose fan-in reaches test_mode or scan_en. Each
# such pin is held at the value it has with both ports at 1, the shift setting,
# so every register is clocked by its partition's shift phase. The procedure
# returns the pins it held and records them in ::clock_mux_selects::held; an
# empty result is an error, since every partition has two multiplexers.

namespace eval ::clock_mux_selects {
  # Edges that carry a signal forward through a wire or a cell without state.
  proc passes {edge} {
    return [expr {[$edge role] in {wire combinational}}]
  }

  proc has_checks {cell} {
    foreach pin [get_pins -quiet -of_objects $cell] {
      foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] in {setup hold "setup/hold" recovery removal "recovery/removal"}} {
            $edges finish
            return 1
          }
        }
        $edges finish
      }
    }
    return 0
  }

  # Pins on a clock path, from every clock's source pins.
  proc clock_pins {} {
    set seen [dict create]
    set queue {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        foreach vertex [$source vertices] {
          lappend queue $vertex
        }
      }
    }
    set stopped [dict create]
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set vertex [lindex $queue $next]
      set pin [$vertex pin]
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name $pin
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {![passes $edge]} continue
        if {[$edge role] eq "combinational"} {
          set cell [get_cells -of_objects [$edge from_pin] -filter "is_hierarchical == 0"]
          set cell_name [get_full_name $cell]
          if {![dict exists $stopped $cell_name]} {
            dict set stopped $cell_name [has_checks $cell]
          }
          if {[dict get $stopped $cell_name]} continue
        }
        lappend queue [$edge to]
      }
      $edges finish
    }
    return $seen
  }

  # Whether the fan-in of a pin, through wires and cells without state,
  # reaches one of the named ports.
  proc reaches {pin ports} {
    set seen [dict create]
    set queue [$pin vertices]
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set vertex [lindex $queue $next]
      set name [get_full_name [$vertex pin]]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {$name in $ports} {
        return 1
      }
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[passes $edge]} {
          lappend queue [$edge from]
        }
      }
      $edges finish
    }
    return 0
  }
}

proc hold_clock_mux_selects {} {
  set ports {test_mode scan_en}
  sta::worst_slack_cmd max
  set clock_path [::clock_mux_selects::clock_pins]
  set selects {}
  set cells [dict create]
  dict for {name pin} $clock_path {
    if {[get_property $pin direction] ne "input"} continue
    # A pin of a hierarchical netlist also names its module's instances.
    set cell [get_cells -quiet -of_objects $pin -filter "is_hierarchical == 0"]
    if {[llength $cell] != 1 || [dict exists $cells [get_full_name $cell]]} continue
    if {[::clock_mux_selects::has_checks $cell]} {
      # A register, latch or clock gate, whose inputs are timed as data.
      dict set cells [get_full_name $cell] {}
      continue
    }
    dict set cells [get_full_name $cell] $cell
  }
  dict for {cell_name cell} $cells {
    if {$cell eq ""} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[dict exists $clock_path [get_full_name $pin]]} continue
      if {[::clock_mux_selects::reaches $pin $ports]} {
        lappend selects $pin
      }
    }
  }
  if {[llength $selects] == 0} {
    error "hold_clock_mux_selects: no clock multiplexer select fed by test_mode or scan_en"
  }
  # The shift setting's value at each select.
  set_case_analysis 1 [get_ports $ports]
  set values {}
  foreach pin $selects {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
      error "hold_clock_mux_selects: [get_full_name $pin] is $value with test_mode and scan_en at 1"
    }
    lappend values $value
  }
  unset_case_analysis [get_ports $ports]
  foreach pin $selects value $values {
    set_case_analysis $value $pin
    set ::clock_mux_selects::held([get_full_name $pin]) $value
  }
  return $selects
}
