# QUERY BEAT ROUTE
# The query beats run from the controller port at the west end to the broadcast
# register at the centre of the strip. Buffered along the placer's route, they
# went down the first channel and east along the strip over the second column's
# vector slices, where the global route overflowed by about 30,000 (strip and
# lower row between x 150 and 250 um). Each beat wire loses those buffers and
# goes by way of one buffer at the head of the centre channel, so that it runs
# along the spine and down the centre channel; the design repair below buffers
# both parts again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left [[$block findInst [format $tile_instance 1]] getBBox]
set right [[$block findInst [format $tile_instance 2]] getBBox]
set waypoint [list [expr {([$left xMax] + [$right xMin]) / 2}] [expr {[$left yMax] - round(3.0 * $dbu)}]]
set beat_wires 0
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
    $buffer setLocation {*}$waypoint
    $buffer setPlacementStatus PLACED
    incr beat_wires
  }
}
puts "query beat wires by the centre channel: $beat_wires"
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
# A repeater on a wire that crosses a tile lands over the tile, up to half a
# tile from the nearest row, beyond the legaliser's usual reach.
set tile_master [[ord::get_db] findMaster gse_tile]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach_x [expr {int(ceil(double([$tile_master getWidth]) / $dbu / 2 + $macro_keepout))}]
set reach_y [expr {int(ceil(double([$tile_master getHeight]) / $dbu / 2 + $macro_keepout))}]
detailed_placement -max_displacement [list $reach_x $reach_y]

# Repeaters moved off the tiles lengthen their wires, so timing is repaired once
# more on the legal placement. The stage legalises the few cells this adds.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 100 -skip_buffer_removal
