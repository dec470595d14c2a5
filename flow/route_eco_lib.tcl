# Procedures shared by the routed ECO sessions (route_eco_apply.tcl and
# route_hold.tcl): the nets that an ECO changed, their estimates, the repair
# of drivers over a limit, legalisation of the changed cells only, and the
# router settings of the incremental global route.

# CHANGED NETS
# Nets of every cell added, resized or moved since placed was taken (name to
# master, location and orientation), by name.
proc changed_nets {placed} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Estimates in place of the extracted wires of the changed nets, whose
# extracted wires no longer match their pins.
proc estimate_changed_nets {placed} {
  foreach name [dict keys [changed_nets $placed]] {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# Drivers of the nets with a pin over the slew or capacitance limit, each with
# 1 where the driver's own pin is over.
proc drivers_over_limits {} {
  set report $::env(OUT_DIR)/route_eco.limits.rpt
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
  set stream [open $report]
  set drivers [dict create]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set own [expr {[get_full_name $driver] eq [get_full_name $pin]}]
      if {![dict exists $drivers [get_full_name $driver]] || $own} {
        dict set drivers [get_full_name $driver] $own
      }
    }
  }
  close $stream
  return $drivers
}

# The driver's cell one drive strength up within its own family and threshold,
# where the library has one.
proc upsize_driver {name} {
  set cell [get_cells -of_objects [get_pins $name]]
  set master [get_name [get_lib_cells -of_objects $cell]]
  if {![regexp {^([A-Z0-9]+)x(\d+)f?(_ASAP7.*)$} $master -> family drive library]} {
    return
  }
  set larger {}
  foreach lib_cell [get_lib_cells */${family}x*${library}] {
    set other [get_name $lib_cell]
    if {[regexp "^${family}x(\\d+)f?${library}\$" $other -> size] && $size > $drive &&
        ($larger eq "" || $size < [lindex $larger 0])} {
      set larger [list $size $other]
    }
  }
  if {$larger ne ""} {
    puts "route_eco: [get_full_name $cell] $master to [lindex $larger 1]"
    replace_cell $cell [lindex $larger 1]
  }
}

# Legalisation of the cells changed since placed was taken, with every other
# placed cell held where it is. A block's setup can bring lift_off_tiles (the
# top's), which first takes the new cells off its hard blocks.
proc legalise_changed {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
        [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength [info procs lift_off_tiles]] > 0} {
    lift_off_tiles
  }
  # A site of padding on each side of the changed cells keeps them from
  # abutting a held cell: the ECO's detailed route on the tile stopped with
  # DRT-1231 on a register's D pin next to its repair (whether abutment caused
  # it was not shown).
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend changed [$inst getName]
    }
  }
  if {[llength $changed] > 0} {
    set_placement_padding -instances [get_cells $changed] -left 1 -right 1
  }
  legalise
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ROUTER SETTINGS OF THE INCREMENTAL ROUTE
# The layers and the capacity held back as at global route: the block's own
# router settings where its setup has them (the top's, with M7 given back
# over the tiles), else those of the shared stage (route_global.tcl). A
# block's route_eco_adjustments replace its global-route adjustments here.
proc eco_routing_settings {} {
  if {[info exists ::route_adjustments]} {
    set_routing_layers -signal $::min_routing_layer-$::route_top_layer -clock $::min_clock_layer-$::route_top_layer
    foreach {layers adjustment} [block_setting route_eco_adjustments $::route_adjustments] {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    if {[llength [info procs give_back_m7]] > 0} {
      give_back_m7
    }
  } else {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
    set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.3
  }
}

# The wires of the changed nets taken off, the incremental global route ended
# and the changed nets routed in detail on every signal layer
# (route_detail_eco). Returns the count of nets routed again.
proc route_changed {placed report log} {
  set touched [changed_nets $placed]
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  if {[dict size $touched] == 0} {
    return 0
  }
  route_detail_eco $report $log
  return [dict size $touched]
}

# Every signal net's wires taken off, the incremental global route ended and
# the block routed in detail again along the guides that the database keeps.
# Returns the count of nets routed.
proc route_all {report log} {
  global_route -end_incremental
  global_connect
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  route_detail_eco $report $log
  return $count
}

# The detailed route of an ECO: every net without wires is routed along its
# guides, which the database keeps.
#
# The detailed router can stop with DRT-1231 (a pin without an access point)
# on a net that the ECO did not touch: on the rebuilt tile it stopped so on the
# same scan flop's SE pin (its scan enable net of 58 pins) with nine slew
# buffers elsewhere, with 285 hold buffers, and with the nets of every cell
# within 1 um of a new one routed again; on the second 2026-12-22 build on a
# register's D pin. A retry in the same session ended with 866 violations after
# its first pass. So the pin's net loses its wires too, and the error says
# ROUTE_ECO RETRY: the caller saves the database (save_for_retry) and a fresh
# session routes it again (route_eco_retry.tcl, run by flow/eco_session.sh).
# Tcl sees only the message's code, so the pin's name is read from the
# session's log (log, the file that make writes the session's output to).
# A route that ends with any violation is refused with ROUTE_ECO STOPPED.
proc route_detail_eco {report log} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
  if {![catch {detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1} message]} {
    set stream [open $report]
    set left [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    if {$left > 0} {
      return -code error -errorcode {ROUTE_ECO STOPPED} \
        "route_eco: the detailed route left $left violations ($report)"
    }
    set open [unrouted_nets]
    if {[llength $open] > 0} {
      error "route_eco: [llength $open] signal nets of two pins or more have no wires after the detailed route, [lrange $open 0 4]"
    }
    return
  }
  set pin_name ""
  if {[string match *DRT-1231* $message] && [file exists $log]} {
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $stream
  }
  if {$pin_name eq ""} {
    return -code error -errorcode {ROUTE_ECO STOPPED} $message
  }
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -code error -errorcode {ROUTE_ECO STOPPED} "$message: no net on $pin_name"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route_eco: [$net getName] loses its wires, since $pin_name had no access point"
  return -code error -errorcode {ROUTE_ECO RETRY} "route_eco: DRT-1231 on $pin_name, to be routed again in a fresh session"
}

# After ROUTE_ECO RETRY: the database as it stands goes to route_eco_retry.odb
# and the stage that the route completes (stage) to route_eco_retry.next, which
# route_eco_retry.tcl reads. After ROUTE_ECO STOPPED: the message goes to
# route_eco.route_stopped. Any other error is left as it is. Then the error
# goes on.
proc eco_route_failed {stage message options} {
  set code [dict get $options -errorcode]
  if {$code eq {ROUTE_ECO RETRY}} {
    save_stage route_eco_retry
    set stream [open $::env(OUT_DIR)/route_eco_retry.next w]
    puts $stream $stage
    close $stream
  } elseif {$code eq {ROUTE_ECO STOPPED}} {
    set stream [open $::env(OUT_DIR)/route_eco.route_stopped w]
    puts $stream $message
    close $stream
  }
  return -options $options $message
}

# Each placed cell's master, location and orientation, by name, for
# changed_nets and legalise_changed.
proc placed_cells {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# The kit's libraries of both timing corners, the sequential ones without the
# conditions on the clock gates' clock arcs (clock_gate_libraries), so that the
# shift mode, which holds SE at 1, times the registers behind the gates; and
# the hard blocks' views.
proc load_kit_clock_gates {corners} {
  suppress_message STA 1212
  suppress_message PPL 70
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  foreach block $::hard_blocks {
    read_lef [hard_block_view $block lef]
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [clock_gate_libraries $corner $::env(OUT_DIR)/lib] {
      read_liberty -corner $corner $library
    }
    foreach block $::hard_blocks {
      read_liberty -corner $corner [hard_block_view $block $corner]
    }
  }
  set_thread_count $::env(NUM_THREADS)
}

# The mode's constraints with the tree's propagated clocks.
proc read_mode {mode} {
  read_constraints $mode
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_constraints $mode
  set_dont_use $::dont_use_cells
}

# SHIFT-MODE HOLD BUFFERS
# One buffer of cell in front of the load pin name, at the pin's cell, and
# estimates in place of the extracted wires of the two nets it touches. The
# shift-mode session (route_eco_shift.tcl) chooses the pins and the apply
# session (route_eco_apply.tcl) inserts the same buffers in the same order.
proc insert_shift_hold_buffer {name cell} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "insert_shift_hold_buffer: [llength $pin] pins named $name"
  }
  set net [get_nets -of_objects $pin]
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {double([lindex $location 0]) / $dbu}]
  set y [expr {double([lindex $location 1]) / $dbu}]
  insert_buffer -buffer_cell $cell -net $net -load_pins $pin -location [list $x $y] \
    -buffer_name shift_hold -net_name shift_hold_net
  est::estimate_parasitic_net $net
  est::estimate_parasitic_net [get_nets -of_objects [get_pins $name]]
}

# UNROUTED NETS
# The names of the signal nets that join two pins or more and have no wires.
# The detailed router reports no violation for a net that had no guide and so
# no route: the first tile built with the shift-mode hold buffers left 9 such
# nets open and read 0 violations.
proc unrouted_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  return $open
}
