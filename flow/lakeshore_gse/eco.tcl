# SCAN ENABLE TREE
# scan_en feeds 9,694 scan flops' SE pins, 84 clock gates' test enables, the
# eight tiles' pins and the clock multiplexers' select logic. The first design
# repair of this stage drove them through a chain of 40 BUFx24 buffers, one
# after another along the rows: at the shift-hold stage of the top of
# 2026-12-24 the chain reached u_tile3/scan_en 3.12 ns after the pin at SS,
# 262 ps late in the scan-enable view. The chain goes, and the loads hang on a
# tree instead (+2,458.6 ps in the view at the same stage): loads split in
# halves across the longer side of their box until each group has at most
# scan_tree_leaf_fanout, a buffer at each group's centre, and the buffers split
# the same way until the port buffer drives at most scan_tree_fanout of them.
# The design repair below puts repeaters on its long wires, with the case
# analysis lifted as in the stage's first repair.
set scan_tree_leaf_fanout 32
set scan_tree_fanout 16
set scan_tree_leaf_cell BUFx6f_ASAP7_75t_R
set scan_tree_cell BUFx12f_ASAP7_75t_R

# Groups of items {x y iterm}, halved across the longer side of their box.
proc scan_tree_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $index $items]
  set half [expr {[llength $items] / 2}]
  return [concat [scan_tree_groups [lrange $items 0 [expr {$half - 1}]] $limit] \
            [scan_tree_groups [lrange $items $half end] $limit]]
}

proc build_scan_tree {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm $port] getNet]
  set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $port_loads] != 1} {
    error "scan tree: $port has [llength $port_loads] loads, not its port buffer alone"
  }
  set root [[lindex $port_loads 0] getInst]
  set root_net [[$root findITerm Y] getNet]
  # The repair's buffers below the port buffer, and the loads behind them.
  set chain {}
  set sinks {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      error "scan tree: [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst ne $root && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend chain $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend sinks [list $x $y $iterm]
      }
    }
  }
  foreach item $sinks {
    [lindex $item 2] disconnect
  }
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  # Leaves, then levels of buffers, until the port buffer takes the rest.
  set items $sinks
  set limit $::scan_tree_leaf_fanout
  set master [$db findMaster $::scan_tree_leaf_cell]
  set level 0
  set counts {}
  while {[llength $items] > $::scan_tree_fanout || $level == 0} {
    set next {}
    foreach group [scan_tree_groups $items $limit] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set name ${port}_tree_${level}_[llength $next]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_y]
      [$buffer findITerm Y] connect $output
      foreach item $group {
        [lindex $item 2] connect $output
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
    }
    lappend counts [llength $next]
    set items $next
    set limit $::scan_tree_fanout
    set master [$db findMaster $::scan_tree_cell]
    incr level
  }
  foreach item $items {
    [lindex $item 2] connect $root_net
  }
  puts "scan tree of $port: [llength $sinks] loads, [llength $chain] chain buffers removed, buffers a level from the leaves: [join $counts {, }]"
}
build_scan_tree scan_en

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
# The case analysis on scan_en and test_mode is lifted here, as in the stage's
# first repair, so that the scan tree's long wires get their repeaters too.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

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
