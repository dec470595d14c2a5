source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
load_kit {SS FF}
open_stage route_detail
read_constraints func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints func
set_dont_use $dont_use_cells

# Each cell's flavour before the swaps.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# EXTRACTED PARASITICS
# Extraction reorders the database's wires, and KLayout then joins some short
# segments of the written DEF wrongly (11 M2 shapes were missing from the GDS),
# so this session saves no database: it writes its swaps, and a second session
# applies them to the routed database (route_eco_apply.tcl).
set out $::env(OUT_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/route_eco.spef
read_spef $out/route_eco.spef
report_stage route_eco_before

# THRESHOLD SWAPS ON THE ROUTED WIRES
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

proc swap_paths {check corner order passes} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay $check -corner $corner -slack_max 0 \
      -group_path_count 2000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    set seen [dict create]
    set swapped {}
    foreach end $ends {
      foreach inst [path_cells $end] {
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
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

# SETUP
swap_paths max SS $faster 6
report_stage route_eco_setup

# SLEW
# The drivers of the nets whose loads see more than the slew limit.
for {set pass 1} {$pass <= 2} {incr pass} {
  set drivers [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set to [flavour_swap [get_property $inst ref_name] $faster]
    if {$to ne "" && [swap_instance $inst $to]} {
      incr swapped
    }
  }
  puts "slew swaps, pass $pass: [dict size $drivers] drivers, $swapped swapped"
  if {$swapped == 0} {
    break
  }
}

# HOLD
# Each pass slows the cells of the failing hold paths at FF by one flavour and
# undoes the pass if setup at SS got worse than before it.
for {set pass 1} {$pass <= 3} {incr pass} {
  set setup_before [sta::worst_slack_cmd max]
  set swapped [swap_paths min FF $slower 1]
  if {$swapped eq "0" || [llength $swapped] == 0} {
    break
  }
  if {[sta::worst_slack_cmd max] < min($setup_before, 0.0)} {
    foreach entry $swapped {
      swap_instance [lindex $entry 0] [lindex $entry 1]
    }
    puts "hold pass $pass undone: setup fell below [sta::format_time $setup_before 1] ps"
    break
  }
}

report_stage route_eco
set stream [open $out/route_eco.swaps w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    puts $stream "$name $master"
    incr count
  }
}
close $stream
puts "route_eco: $count cells swapped"
