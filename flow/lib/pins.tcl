# Place PINS in the given order along one die edge (north, south, east or west),
# spread evenly from FROM to TO (um, along the edge), each on a free track of LAYER.
# Tracks covered by supply straps on that layer are skipped.
proc place_pin_row {pins edge layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical [expr {$edge eq "north" || $edge eq "south"}]
  if {$vertical} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  # Straps on the layer, widened by the layer's spacing
  set spacing [$tech_layer getSpacing]
  set width [$tech_layer getWidth]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $spacing - $width}] [expr {[$box xMax] + $spacing + $width}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $spacing - $width}] [expr {[$box yMax] + $spacing + $width}]]
        }
      }
    }
  }

  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  set count [llength $pins]
  if {[llength $free] < $count} {
    error "place_pin_row: [llength $free] free $layer tracks for $count pins on the $edge edge"
  }

  set depth [expr {4 * $width}]
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {$count == 1 ? [llength $free] / 2 : round(double($index) * ([llength $free] - 1) / ($count - 1))}]
    set along [expr {double([lindex $free $slot]) / $dbu}]
    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
    }
    if {$vertical} {
      set size [list [expr {double($width) / $dbu}] [expr {double($depth) / $dbu}]]
    } else {
      set size [list [expr {double($depth) / $dbu}] [expr {double($width) / $dbu}]]
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

# Bits FIRST to LAST of a bus, in that order, as port names.
proc bus_bits {name first last} {
  set bits {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
