# QUERY BEAT ROUTE
# The query beats run from the controller port at the west end to the broadcast
# register at the centre of the strip. Buffered along the placer's route, they
# went down the first channel and east along the strip over the second column's
# vector slices, where the global route overflowed by about 30,000 (strip and
# lower row between x 150 and 250 um). Sent by one buffer at the head of the
# centre channel instead, all 337 of them crowded the 10 um channel and spilled
# sideways over the tiles beside it. Each beat wire now loses the placer's
# buffers and goes by way of one buffer in the strip's top row under the inner
# end of tile 1 or tile 2, beyond their last bank pin, so that it runs along
# the spine and down on M7 over a part of the lower row that no bank link
# crosses. The design repair below buffers both parts again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spots {}
foreach {tile side} {1 east 2 west} {
  set inst [$block findInst [format $tile_instance $tile]]
  set box [$inst getBBox]
  set bank_west 1e12
  set bank_east -1e12
  foreach iterm [$inst getITerms] {
    if {![regexp {^(vec|adj)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set bank_west [expr {min($bank_west, [$pin xMin])}]
    set bank_east [expr {max($bank_east, [$pin xMax])}]
  }
  set margin [expr {round(2.0 * $dbu)}]
  if {$side eq "east"} {
    lappend spots [list [expr {$bank_east + $margin}] [expr {[$box xMax] - $margin}]]
  } else {
    lappend spots [list [expr {[$box xMin] + $margin}] [expr {$bank_west - $margin}]]
  }
  set waypoint_y [expr {[$box yMin] - round($row_keepout_y * $dbu) - [[[ord::get_db] findMaster BUFx4_ASAP7_75t_L] getHeight]}]
}
set spot_width 0
foreach spot $spots {
  set spot_width [expr {$spot_width + [lindex $spot 1] - [lindex $spot 0]}]
}
puts [format "query beat spots: %s um" [join [lmap spot $spots {format "%.1f to %.1f" \
  [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}]}] ", "]]

# The beat wires, each with the load it feeds, in the order of their loads from
# west to east, so that neighbouring wires take neighbouring places.
set beats {}
foreach inst [$block getInsts] {
  if {![string match u_query_bcast/* [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [$inst getITerms] {
    if {![$load isInputSignal] || [$load getNet] eq "NULL"} {
      continue
    }
    set buffers {}
    set net [$load getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {![string match BUF* [[$source getMaster] getName]] || [llength [$net getITerms]] != 2} {
        break
      }
      lappend buffers $source
      set net [[$source findITerm A] getNet]
    }
    if {$driver eq "NULL" || ![string match u_ctl_port/* [[$driver getInst] getName]] || [llength $buffers] == 0} {
      continue
    }
    lappend beats [list [lindex [[$load getInst] getLocation] 0] $load $net $buffers]
  }
}
set beats [lsort -integer -index 0 $beats]
set beat_wires 0
foreach beat $beats {
  lassign $beat - load net buffers
  $load disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] beat_waypoint$beat_wires]
  # The net's name differs from the buffer's, which Verilator requires of a netlist.
  set output [odb::dbNet_create $block beat_waypoint${beat_wires}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $load connect $output
  # Evenly along the spots, west to east.
  set along [expr {($beat_wires + 0.5) * $spot_width / [llength $beats]}]
  foreach spot $spots {
    set width [expr {[lindex $spot 1] - [lindex $spot 0]}]
    if {$along <= $width} {
      set x [expr {round([lindex $spot 0] + $along)}]
      break
    }
    set along [expr {$along - $width}]
  }
  $buffer setLocation $x $waypoint_y
  $buffer setPlacementStatus PLACED
  incr beat_wires
}
puts "query beat wires by way of the strip under tiles 1 and 2: $beat_wires"
estimate_parasitics -placement

# DESIGN RULES
# The top's links run hundreds of microns (controller ports to the spine centre,
# the query beats along the strip, the ring reset to the far tiles), so long wires
# get a repeater at least every max_wire_length, not only where slew fails.
repair_design -max_wire_length $max_wire_length

# SETUP
# Sizing, buffering and threshold swaps on the placed netlist. The repeaters of
# long wires stay: removing them on a critical controller wire left it 300 um
# long with 1.2 ns of slew. Paths still failing after this are reported for the
# RTL rather than forced.
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 100 -skip_buffer_removal

# LEGALISATION
# A repeater on a wire that crosses a tile lands over the tile. It moves straight
# off the tile first (see tiles.tcl), and the legaliser may still take it far
# along the rows there.
lift_off_tiles
set tile_master [[ord::get_db] findMaster gse_tile]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach_x [expr {int(ceil(double([$tile_master getWidth]) / $dbu / 2 + $macro_keepout))}]
set reach_y [expr {int(ceil(double([$tile_master getHeight]) / $dbu / 2 + $macro_keepout))}]
detailed_placement -max_displacement [list $reach_x $reach_y]

# Repeaters moved off the tiles lengthen their wires, so timing is repaired once
# more on the legal placement. The stage legalises the few cells this adds.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 100 -skip_buffer_removal
lift_off_tiles
