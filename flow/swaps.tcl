# THRESHOLD SWAPS ON THE ROUTED WIRES
# Procedures of the routed ECO sessions (route_eco.tcl, route_eco_shift.tcl).
# The kit's flavours of a cell share their layout, so a swap between them needs
# no new placement or routing, and the extracted wires stay valid. An earlier
# version of this stage repaired with buffers and resized cells and routed the
# changed nets again; its detailed route crashed. Setup at SS and slew take
# faster flavours (R to L, L to SL), hold at FF slower ones, and a hold swap
# that costs setup is undone.
set faster {R L L SL}
set slower {SL L L R}
proc flavour_swap {cell order} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavour]} {
    return ""
  }
  if {![dict exists $order $flavour]} {
    return ""
  }
  return $stem[dict get $order $flavour]
}

proc swap_instance {inst cell} {
  set library_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$library_cell eq ""} {
    return 0
  }
  replace_cell $inst $library_cell
  return 1
}

# Each cell that drives a pin on the path, from the endpoint back to the
# launching register's output, not into the clock tree.
proc path_cells {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set cells {}
  foreach pin [$path pins] {
    if {$pin eq $start} {
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        lappend cells [$pin instance]
      }
      break
    }
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    lappend cells [$pin instance]
  }
  return $cells
}

# Hold buffers (named hold* by the resizer) keep their flavour in a setup pass:
# some of them hold paths of the shift mode, which this session does not see.
# Cells named in SKIP keep theirs in every pass.
proc swap_paths {check corner order passes {slack_max 0} {skip {}}} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay $check -corner $corner -slack_max $slack_max \
      -group_path_count 2000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    set seen [dict create]
    set swapped {}
    foreach end $ends {
      foreach inst [path_cells $end] {
        set name [get_full_name $inst]
        if {[dict exists $seen $name] || [dict exists $skip $name]} {
          continue
        }
        dict set seen $name 1
        if {$check eq "max" && [string match hold* [get_name $inst]]} {
          continue
        }
        set cell [get_name [$inst liberty_cell]]
        set to [flavour_swap $cell $order]
        if {$to ne "" && [swap_instance $inst $to]} {
          lappend swapped [list $inst $cell]
        }
      }
    }
    puts "$check swaps at $corner, pass $pass: [llength $ends] endpoints, [llength $swapped] cells"
    incr total [llength $swapped]
    if {[llength $swapped] == 0} {
      break
    }
    if {$check eq "min"} {
      return $swapped
    }
  }
  return $total
}

