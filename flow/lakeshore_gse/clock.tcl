set block [ord::get_db_block]
set db [ord::get_db]
set tiles [lmap tile {0 1 2 3 4 5 6 7} {$block findInst [format $tile_instance $tile]}]

# Gates in the fan-in of NET's driver, up to DEPTH gates back, stopping at ports
# and at the tree's own buffers. Other buffers are passed through and not
# counted, since the tree builder buffers long wires between the gates.
proc fanin_cells {net depth} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    while {[llength $nets] > 0} {
      set current [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set driver [$current getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {$inst in $found || [string match clkbuf* [$inst getName]]} {
        continue
      }
      set buffer [string match BUF* [[$inst getMaster] getName]]
      if {!$buffer} {
        lappend found $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          if {$buffer} {
            lappend nets [$iterm getNet]
          } else {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# CLOCK MULTIPLEXERS
# Synthesis maps each of the top's two clock multiplexers to an OAI21 and a
# NAND2x1, and the NAND2 drives the root of the top's register tree. It takes a
# cell of twice the drive, as the tile's multiplexers do.
set mux_nets [lmap name {top_core_clk top_ring_clk} {$block findNet $name}]
foreach net $mux_nets {
  set mux [[$net getFirstOutput] getInst]
  if {[regexp {^NAND2x1_ASAP7_75t_[LR]$} [[$mux getMaster] getName]]} {
    $mux swapMaster [$db findMaster NAND2x2_ASAP7_75t_L]
  }
}

# SELECT INPUTS
# In func mode the multiplexers' selects are constant, but the timer still
# carries the worst slew of any input arc to the gate's output. test_mode and
# scan_en cross the die to the multiplexers with 350 to 420 ps of slew, so the
# OAI21 of core_clk showed a late slew of 356 ps against 117 ps early, and the
# NAND2 after it 111 ps of late delay against 62 ps early: 56 ps of early-late
# spread on every top register and tile pin, which no reconvergence credit
# removes from a port path. Each input of the two gates that does not carry the
# functional clock (the selects, and the scan phase's path into the NAND2) gets
# a buffer of its own beside the gate.

# A buffer in front of ITERM, placed at LOCATION {x y} (database units). Its
# output net takes a name of its own: Verilator rejects a netlist in which an
# instance and a net share a name, which stopped the top's scan shift simulation.
proc delay_buffer {iterm location name {master BUFx4_ASAP7_75t_L} {type CLOCK}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType $type
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# PLACEMENT OF THE MULTIPLEXERS
# The placer left the OAI21 and the NAND2 of core_clk's multiplexer 90 um apart,
# and the OAI21 (a single-drive cell) drove 20 fF of wire. Both gates and their
# input buffers go beside their functional clock port (core_clk at the south
# centre, ring_clk at the west end), where each tree starts, are legalised there
# and then locked, so that later legalisation leaves them together.
set mux_cells {}
foreach net $mux_nets port {core_clk ring_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set mux [[$net getFirstOutput] getInst]
  set func_gate ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm B] ne "NULL" && [[[$driver getInst] findITerm B] getNet] eq $port_net} {
      set func_gate [$driver getInst]
    }
  }
  if {$func_gate eq ""} {
    error "no gate of the multiplexer at [$net getName] takes $port"
  }
  set cells [list $mux $func_gate]
  set count 0
  foreach inst [list $mux $func_gate] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $port_net} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [$driver getInst] eq $func_gate} {
        continue
      }
      lappend cells [delay_buffer $iterm [$inst getLocation] ${port}_mux_input$count BUFx4_ASAP7_75t_L SIGNAL]
      incr count
    }
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max([$box xMin], [[$block getCoreArea] xMin])}]
  set y [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "$port multiplexer: [llength $cells] cells at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um, $count input buffers"
  lappend mux_cells {*}$cells
}
global_connect
legalise
foreach inst $mux_cells {
  $inst setPlacementStatus LOCKED
}

# CLOCK GATES
# The RTL instantiates the kit's regular-Vt gate. Its low-Vt twin has about 16 ps
# less setup on ENA and a faster CLK to GCLK at SS, and the gates' enables from
# the controller port to the crossbar missed by up to 47 ps after the tree; the
# top's gates take it, like the clock buffers.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx1_ASAP7_75t_L]
    incr swapped
  }
}
puts "clock gates to low Vt: $swapped"

# TILE INSERTION DELAY
# A tile's registers are clocked at its pin's arrival plus its own insertion delay,
# taken midway between the minimum and maximum clock tree paths of the tile's
# timing model.
set tile_insertions {}
proc tile_insertion {pin corner} {
  if {[dict exists $::tile_insertions $pin $corner]} {
    return [dict get $::tile_insertions $pin $corner]
  }
  set stream [open [hard_block_view gse_tile $corner]]
  set text [read $stream]
  close $stream
  regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit
  set scale [dict get {ps 1e-12 ns 1e-9} $unit]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text place]} {
    error "no pin $pin in the tile's timing model at $corner"
  }
  set start [lindex $place 0]
  set end [string length $text]
  if {[regexp -indices -start [lindex $place 1] {\mpin\s*\(} $text next]} {
    set end [lindex $next 0]
  }
  set group [string range $text $start $end]
  set delays {}
  foreach type {min max} {
    set at [string first "${type}_clock_tree_path" $group]
    if {$at < 0 || ![regexp -start $at {values\s*\(\s*"\s*([0-9.eE+-]+)} $group -> value]} {
      error "no ${type}_clock_tree_path on the tile's $pin pin at $corner"
    }
    lappend delays [expr {$value * $scale}]
  }
  set delay [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
  dict set ::tile_insertions $pin $corner $delay
  return $delay
}


# The multiplexer input that CLOCK_PORT's tree drives, found from the
# multiplexer output back through the gates (not the buffers) to the tree.
proc multiplexer_input {mux_net clock_port} {
  set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  foreach inst [fanin_cells $mux_net 3] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne $port_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net eq $port_net} {
        return $iterm
      }
    }
  }
  error "no input of the multiplexer at [$mux_net getName] comes from $clock_port"
}

proc pin_arrival {iterm clock corner} {
  set pin [sta::find_pin [$iterm getName /]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times $clock $corner]
}

# CLOCK DISTRIBUTION
# Every clock is carried by a trunk of our own: buffers placed along the strip,
# the channels and the spine, from the clock port (or the top's clock
# multiplexer) towards its loads, each load taken from the nearest trunk buffer.
# The top's registers hang on taps, one buffer for the ungated registers and one
# for the clock gates of each unit, placed at the middle of their loads, and the
# tree builder builds only below the taps and the clock gates. The stock tree,
# one tree from each port, clocked the top's core registers at 620 to 815 ps at
# SS and left port registers up to 137 ps from the mean, since it balances the
# gated branches coarsely and the tile pins and the multiplexer not at all.
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
# The balance's buffers are super-low-Vt, since their ratio of SS to FF delay is
# nearer a trunk stage's with its wire (about 1.6): the Liberty gives 1.67
# against 1.76 for the low-Vt buffer, and with them the tiles came 16 ps after
# the top's mean at FF instead of 24.
set pad_buffer BUFx2_ASAP7_75t_SL
# Longest trunk wire between buffers (um). With the clock wires estimated on M5
# (19 ohm and 0.17 fF a micron), a stage of 70 um took about 36 ps at SS, 10 of
# them in the wire, and one of 50 um about 32 ps.
set trunk_spacing 70.0
set trunk_nets {}
set trunk_count 0

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A clock buffer driven by NET at {x y} (um); returns its output net.
proc clock_buffer {net point master prefix} {
  set block [ord::get_db_block]
  set name ${prefix}_$::trunk_count
  incr ::trunk_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  lassign $point x y
  set x [expr {min(max([um $x], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([um $y], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc nearest_node {nodes point} {
  lassign $point x y
  set best ""
  set distance 1e12
  foreach node $nodes {
    lassign $node net node_x node_y
    set length [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set best $node
    }
  }
  return $best
}

# Points along an L-shaped path (x first, then y) through WAYPOINTS from START,
# every SPACING um and at the last waypoint (instead of a point less than a
# quarter of SPACING before it).
proc route_points {start waypoints spacing} {
  set points {}
  lassign $start x y
  set travelled 0.0
  foreach waypoint $waypoints {
    lassign $waypoint to_x to_y
    foreach axis {x y} {
      set target [expr {$axis eq "x" ? $to_x : $to_y}]
      set position [expr {$axis eq "x" ? $x : $y}]
      set length [expr {abs($target - $position)}]
      set direction [expr {$target >= $position ? 1.0 : -1.0}]
      while {$travelled + $length >= $spacing} {
        set step [expr {$spacing - $travelled}]
        set position [expr {$position + $direction * $step}]
        set length [expr {$length - $step}]
        set travelled 0.0
        if {$axis eq "x"} {
          set x $position
        } else {
          set y $position
        }
        lappend points [list $x $y]
      }
      set travelled [expr {$travelled + $length}]
      if {$axis eq "x"} {
        set x $target
      } else {
        set y $target
      }
    }
  }
  if {$travelled < $spacing / 4 && [llength $points] > 0} {
    set points [lrange $points 0 end-1]
  }
  lappend points [list $x $y]
  return $points
}

# A trunk from the nodes so far ({net x y end}, um): each route starts at the
# node nearest its first waypoint and gets a buffer every trunk_spacing um and
# one at its end. A node drives at most two trunk wires: a third route from it
# starts with a buffer of its own beside it. Returns every node, with end set
# on the last node of each route.
set trunk_branches {}
proc clock_trunk {nodes routes prefix} {
  foreach waypoints $routes {
    lassign [nearest_node $nodes [lindex $waypoints 0]] net x y
    if {[dict exists $::trunk_branches $net] && [dict get $::trunk_branches $net] >= 2} {
      set net [clock_buffer $net [list $x $y] $::trunk_buffer $prefix]
      lappend ::trunk_nets $net
      lappend nodes [list $net $x $y 0]
    }
    dict incr ::trunk_branches $net
    set points [route_points [list $x $y] $waypoints $::trunk_spacing]
    foreach point $points {
      set net [clock_buffer $net $point $::trunk_buffer $prefix]
      lappend ::trunk_nets $net
      dict incr ::trunk_branches $net 0
      lappend nodes [list $net {*}$point [expr {$point eq [lindex $points end]}]]
      if {$point ne [lindex $points end]} {
        dict incr ::trunk_branches $net
      }
    }
  }
  return $nodes
}

proc end_nodes {nodes} {
  return [lmap node $nodes {expr {[lindex $node 3] == 1 ? $node : [continue]}}]
}

proc attach {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc iterm_point {iterm} {
  return [centre_of [[$iterm getInst] getBBox]]
}

# CLOCK GEOMETRY
# Channels, strip and spine from the tiles' boxes (um).
set dbu [$block getDbUnitsPerMicron]
set boxes [lmap tile $tiles {$tile getBBox}]
proc box_edge {box edge} {
  return [expr {[$box $edge] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core_area [$block getCoreArea]
set x_west [expr {([box_edge $core_area xMin] + [box_edge [lindex $boxes 0] xMin]) / 2}]
set x_east [expr {([box_edge [lindex $boxes 3] xMax] + [box_edge $core_area xMax]) / 2}]
set x_channel0 [expr {([box_edge [lindex $boxes 0] xMax] + [box_edge [lindex $boxes 1] xMin]) / 2}]
set x_centre [expr {([box_edge [lindex $boxes 1] xMax] + [box_edge [lindex $boxes 2] xMin]) / 2}]
set x_channel2 [expr {([box_edge [lindex $boxes 2] xMax] + [box_edge [lindex $boxes 3] xMin]) / 2}]
set y_strip [expr {([box_edge $core_area yMin] + [box_edge [lindex $boxes 0] yMin]) / 2}]
set y_spine [expr {([box_edge [lindex $boxes 0] yMax] + [box_edge [lindex $boxes 4] yMin]) / 2}]
proc tile_pin_point {tile pin} {
  return [centre_of [[[[ord::get_db_block] findInst u_tile$tile] findITerm $pin] getBBox]]
}
proc port_point {port} {
  return [centre_of [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]]
}
puts [format "clock geometry: x west %.1f, channels %.1f %.1f %.1f, east %.1f; y strip %.1f, spine %.1f um" \
  $x_west $x_channel0 $x_centre $x_channel2 $x_east $y_strip $y_spine]

# CORE CLOCK TO THE TILES
# Up the centre channel to the spine, along the spine to the outer channels and
# up them to the upper row's outer tiles, which are the farthest; then the
# lower row's outer tiles along the strip, and the inner tiles from the centre
# channel. Each tile pin hangs on the end of a route, since a pin is 13 fF.
set core_port_net [[$block findBTerm core_clk] getNet]
set tile_core_pins [lmap tile $tiles {$tile findITerm core_clk}]
set lower_pin_y [lindex [tile_pin_point 0 core_clk] 1]
set upper_pin_y [lindex [tile_pin_point 4 core_clk] 1]
lassign [port_point core_clk] port_x port_y
set nodes [list [list $core_port_net $port_x $port_y 0]]
set nodes [clock_trunk $nodes [list \
  [list [list $port_x [expr {$port_y + 2}]]] \
  [list [list $x_centre $y_strip] [list $x_centre $y_spine] [list $x_channel0 $y_spine] [list $x_channel0 $upper_pin_y]] \
  [list [list $x_centre $y_spine] [list $x_channel2 $y_spine] [list $x_channel2 $upper_pin_y]] \
  [list [list $x_centre $y_strip] [list $x_channel0 $y_strip] [list $x_channel0 $lower_pin_y]] \
  [list [list $x_centre $y_strip] [list $x_channel2 $y_strip] [list $x_channel2 $lower_pin_y]] \
  [list [list $x_centre $y_spine] [list $x_centre $upper_pin_y]] \
  [list [list $x_centre $lower_pin_y]]] core_trunk]
foreach iterm $tile_core_pins {
  attach $iterm [lindex [nearest_node [end_nodes $nodes] [centre_of [$iterm getBBox]]] 0]
}

# TOP'S CORE REGISTERS
# Taps by unit: the bank slices by column (a column holds its lower and upper
# tile's slices), the query register, the crossbar, the home queue, and the
# west end (controller port and the ring node's core side). Registers of no
# unit (the reset pipeline) join the nearest register tap.
proc tap_unit {name} {
  if {[regexp {^g_bank\\?\[(\d)\\?\]} $name -> tile]} {
    return bank[expr {$tile % 4}]
  }
  foreach {unit pattern} {query u_query_bcast/ crossbar u_crossbar/ home u_home_queue/ west u_ctl_port/ west u_ring_node/} {
    if {[string match $pattern* $name]} {
      return $unit
    }
  }
  return ""
}

set core_mux_net [$block findNet top_core_clk]
set core_mux [[$core_mux_net getFirstOutput] getInst]
set loose {}
set tap_loads {}
foreach iterm [$core_mux_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
  set unit [tap_unit [$inst getName]]
  if {$unit eq ""} {
    lappend loose $iterm
  } else {
    dict lappend tap_loads "$unit $kind" $iterm
  }
}

proc mean_point {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

foreach iterm $loose {
  set point [iterm_point $iterm]
  set best ""
  set distance 1e12
  dict for {key iterms} $tap_loads {
    if {[lindex $key 1] ne "registers"} {
      continue
    }
    lassign [mean_point $iterms] x y
    set length [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$length < $distance} {
      set distance $length
      set best $key
    }
  }
  dict lappend tap_loads $best $iterm
}

lassign [iterm_point [$core_mux findITerm Y]] mux_x mux_y
set nodes [list [list $core_mux_net $mux_x $mux_y 0]]
set nodes [clock_trunk $nodes [list \
  [list [list $mux_x [expr {$mux_y + 2}]]] \
  [list [list $x_centre $y_strip] [list $x_centre $y_spine] [list $x_west $y_spine]] \
  [list [list $x_centre $y_strip] [list [expr {[box_edge [lindex $boxes 0] xMin] + 50}] $y_strip]] \
  [list [list $x_centre $y_strip] [list [expr {[box_edge [lindex $boxes 3] xMax] - 50}] $y_strip]]] top_trunk]
# UNIT ROOTS
# A unit with a tap of registers and a tap of clock gates takes both from one
# root buffer of its own, at the middle of all its loads, so that the balance's
# buffers that the two taps share go in front of that root (BALANCE). With a
# tap each from the trunk, a path from the crossbar's ingress registers to its
# gated output registers parted from its capture clock at the trunk, about
# 400 ps before either register at SS at global route (the wire to each tap,
# 8 and 10 balance buffers, then each tree), and paid the 5% derates and the
# early and late slews on all of it: -37.0 ps on the rebuilt top at global
# route, with the two groups' mean arrivals within 2 ps of each other.
set unit_loads {}
dict for {key iterms} $tap_loads {
  dict lappend unit_loads [lindex $key 0] {*}$iterms
}
set unit_roots {}
dict for {unit iterms} $unit_loads {
  if {![dict exists $tap_loads "$unit registers"] || ![dict exists $tap_loads "$unit gates"]} {
    continue
  }
  set point [mean_point $iterms]
  lassign [nearest_node [lrange $nodes 1 end] $point] net
  set root_net [clock_buffer $net $point $tap_buffer clock_unit_${unit}]
  dict set unit_roots $unit $root_net
  puts [format "unit root %s: %d loads at (%.1f, %.1f) um" $unit [llength $iterms] {*}$point]
}

set tap_nets {}
set taps {}
dict for {key iterms} $tap_loads {
  lassign $key unit kind
  set point [mean_point $iterms]
  if {[dict exists $unit_roots $unit]} {
    set net [dict get $unit_roots $unit]
  } else {
    lassign [nearest_node [lrange $nodes 1 end] $point] net
  }
  set tap_net [clock_buffer $net $point $tap_buffer clock_tap_${unit}_$kind]
  foreach iterm $iterms {
    attach $iterm $tap_net
  }
  lappend tap_nets $tap_net
  dict set taps $key [[$tap_net getFirstOutput] getInst]
  puts [format "tap %s %s: %d loads at (%.1f, %.1f) um" $unit $kind [llength $iterms] {*}$point]
}

# RING CLOCK TO THE TILES
# From the west end along the spine to the east channel, and up and down each
# channel.
set ring_port_net [[$block findBTerm ring_clk] getNet]
set tile_ring_pins [lmap tile $tiles {$tile findITerm ring_clk}]
set lower_pin_y [lindex [tile_pin_point 0 ring_clk] 1]
set upper_pin_y [lindex [tile_pin_point 4 ring_clk] 1]
lassign [port_point ring_clk] port_x port_y
set nodes [list [list $ring_port_net $port_x $port_y 0]]
set routes [list [list [list $x_west $port_y]] \
  [list [list $x_west $y_spine] [list $x_channel2 $y_spine] [list $x_channel2 $upper_pin_y]] \
  [list [list $x_channel2 $y_spine] [list $x_channel2 $lower_pin_y]]]
foreach x [list $x_channel0 $x_centre] {
  lappend routes [list [list $x $y_spine] [list $x $upper_pin_y]] [list [list $x $y_spine] [list $x $lower_pin_y]]
}
set nodes [clock_trunk $nodes $routes ring_trunk]
foreach iterm $tile_ring_pins {
  attach $iterm [lindex [nearest_node [end_nodes $nodes] [centre_of [$iterm getBBox]]] 0]
}

# SHIFT PHASES
# scan_clk0 reaches both multiplexers through one gate with the shift mode's
# selects, which synthesis shares between them and the placer left in the
# spine, 200 um from the core multiplexer. The gate moves beside the port, and
# its output gets a trunk of its own along the strip to the core multiplexer.
# The ring multiplexer, beside the port, takes the scan clock back from the
# trunk's far end: its branch must come as late as the core tree, and with
# buffers alone (no wire) it came 50 ps early at FF when balanced at SS. Tiles
# 0 and 7 hang on the port's trunk, tile 7 round the east end. Each other phase
# takes the spine or the strip to its two tiles.
set scan_pins {}
set phase_tiles {scan_clk0 {0 7} scan_clk1 {1 6} scan_clk2 {2 5} scan_clk3 {3 4}}
dict for {phase pair} $phase_tiles {
  set port_net [[$block findBTerm $phase] getNet]
  set gate_inputs {}
  foreach iterm [$port_net getITerms] {
    if {![[$iterm getInst] isBlock] && [$iterm isInputSignal]} {
      lappend gate_inputs $iterm
    }
  }
  lassign [port_point $phase] port_x port_y
  set nodes [list [list $port_net $port_x $port_y 0]]
  set routes [list [list [list $x_west $port_y]]]
  foreach tile $pair {
    lassign [tile_pin_point $tile scan_clk] x y
    if {$x < $x_channel0} {
      lappend routes [list [list $x_west $y]]
    } elseif {$x > $x_channel2} {
      set y_run [expr {$y > $y_spine ? $y_spine : $y_strip}]
      lappend routes [list [list $x_west $y_run] [list $x_east $y_run] [list $x_east $y]]
    } else {
      set x_run [expr {$x < $x_centre ? $x_channel0 : $x_channel2}]
      lappend routes [list [list $x_west $y_spine] [list $x_run $y_spine] [list $x_run $y]]
    }
  }
  set nodes [clock_trunk $nodes $routes ${phase}_trunk]
  foreach tile $pair {
    set iterm [[lindex $tiles $tile] findITerm scan_clk]
    attach $iterm [lindex [nearest_node [end_nodes $nodes] [centre_of [$iterm getBBox]]] 0]
    dict set scan_pins $tile $iterm
  }

  foreach iterm $gate_inputs {
    set gate [$iterm getInst]
    $gate setLocation [um $x_west] [um $port_y]
    $gate setPlacementStatus PLACED
    attach $iterm [lindex [nearest_node $nodes [list $x_west $port_y]] 0]
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set gate_net [$output getNet]
      set loads [lmap load [$gate_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      set gate_nodes [list [list $gate_net $x_west $port_y 0]]
      set gate_nodes [clock_trunk $gate_nodes [list [list [list $x_west $y_strip] [list $mux_x $y_strip]]] ${phase}_gate_trunk]
      set far_end [lindex $gate_nodes end]
      foreach load $loads {
        set point [iterm_point $load]
        if {[nearest_node $gate_nodes $point] ne $far_end} {
          set back [clock_trunk [list $far_end] [list [list [lrange $far_end 1 2] [list $x_west $y_strip] $point]] ${phase}_gate_trunk]
          attach $load [lindex $back end 0]
        } else {
          attach $load [lindex $far_end 0]
        }
      }
      puts "[$gate getName] moved beside $phase, [llength $loads] loads"
    }
  }
}

# TREES BELOW THE TAPS
# The tree builder gets the taps, the clock gates and the ring multiplexer's
# output; it rebuffers no trunk. LVT buffers, as in the tile, and no dummy loads.
set clock_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend clock_nets [$block findNet top_ring_clk]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets \
  -clk_nets [join [lmap net $clock_nets {$net getName}] " "]
global_connect
legalise

# BALANCE
# Every group of a clock's registers is brought to the latest group's mean
# arrival at SS by buffers in front of its entry: a tap of ungated registers, a
# clock gate, a multiplexer input or a tile pin. A tile's registers count at its
# pin's arrival plus the tile's insertion delay. Buffers are used, not delay
# cells, so that the groups stay together at FF as well (pad_buffer).

# The group of the registers on NET: the first entry instance up the clock path.
proc clock_group {net entries} {
  set path {}
  set group ""
  while {$net ne "NULL"} {
    set key [$net getId]
    if {[info exists ::group_of($key)]} {
      set group $::group_of($key)
      break
    }
    lappend path $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $entries [$inst getName]]} {
      set group [dict get $entries [$inst getName]]
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach key $path {
    set ::group_of($key) $group
  }
  return $group
}

# Mean arrival at CORNER of each group's registers of CLOCK, and of each tile
# group (pin arrival and the tile's insertion delay).
proc group_means {clock entries tile_pins corner} {
  array unset ::group_of
  set sums {}
  set counts {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      set group [clock_group [[sta::sta_to_db_pin $pin] getNet] $entries]
      if {$group eq ""} {
        continue
      }
      if {![dict exists $sums $group]} {
        dict set sums $group 0.0
        dict set counts $group 0
      }
      dict set sums $group [expr {[dict get $sums $group] + [dict get $corners $corner]}]
      dict incr counts $group
    }
  }
  set means {}
  dict for {group sum} $sums {
    dict set means $group [expr {$sum / [dict get $counts $group]}]
  }
  dict for {group iterm} $tile_pins {
    dict set means $group [expr {[pin_arrival $iterm $clock $corner] + [tile_insertion [[$iterm getMTerm] getName] $corner]}]
  }
  return $means
}

# Pads each group of CLOCK (ENTRIES: instance name to group, PADS: group to
# the pin its buffers go in front of, TILE_PINS: tile groups to their pins) to
# the latest mean at SS before padding, in rounds, since each round's buffers
# move the others' loads a little. A round rounds its counts down, since a
# buffer in front of a heavy pin is slower than the average.
set pad_count 0
set group_pads {}
proc remove_pad {name} {
  set block [ord::get_db_block]
  set pad [$block findInst $name]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      attach $iterm $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc balance_clock {clock entries pads tile_pins {shared {}}} {
  set step 15e-12
  set added {}
  set before {}
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set means [group_means $clock $entries $tile_pins SS]
    set ranked [lsort -real -stride 2 -index 1 $means]
    if {$round == 0} {
      set target [lindex $ranked end]

      # Buffers that groups share go in first, one fewer than the least gap
      # among the groups behind them allows, outermost first.
      set applied {}
      foreach {iterm groups} $shared {
        set least 1e9
        foreach group $groups {
          set done [expr {[dict exists $applied $group] ? [dict get $applied $group] : 0.0}]
          set least [expr {min($least, $target - [dict get $means $group] - $done)}]
        }
        set count [expr {int(floor($least / $step)) - 1}]
        set point [centre_of [$iterm getBBox]]
        for {set index 0} {$index < $count} {incr index} {
          delay_buffer $iterm [list [um [lindex $point 0]] [um [lindex $point 1]]] clock_pad_$::pad_count $::pad_buffer
          incr ::pad_count
        }
        foreach group $groups {
          dict set applied $group [expr {([dict exists $applied $group] ? [dict get $applied $group] : 0.0) + max($count, 0) * $step}]
        }
      }
      if {[dict size $applied] > 0} {
        global_connect
        legalise
        estimate_parasitics -placement
        set means [group_means $clock $entries $tile_pins SS]
        set ranked [lsort -real -stride 2 -index 1 $means]
      }
    }
    set steps {}
    dict for {group count} $added {
      if {$count != 0} {
        lappend steps [expr {([dict get $means $group] - [dict get $before $group]) / $count}]
      }
    }
    if {[llength $steps] > 0} {
      set step [expr {max([tcl::mathop::+ {*}$steps] / [llength $steps], 5e-12)}]
    }
    puts [format "%s round %d: %d groups from %.1f ps (%s) to %.1f ps (%s), target %.1f ps, buffer %.1f ps" \
      $clock $round [dict size $means] [expr {[lindex $ranked 1] * 1e12}] [lindex $ranked 0] \
      [expr {[lindex $ranked end] * 1e12}] [lindex $ranked end-1] [expr {$target * 1e12}] [expr {$step * 1e12}]]
    if {$round == 5} {
      break
    }
    set before $means
    set added {}
    set total 0
    dict for {group mean} $means {
      set gap [expr {$target - $mean}]
      set count [expr {int(floor($gap / $step + ($round == 0 ? 0.0 : 0.4)))}]
      set iterm [dict get $pads $group]
      set point [centre_of [$iterm getBBox]]
      for {set index 0} {$index < $count} {incr index} {
        delay_buffer $iterm [list [um [lindex $point 0]] [um [lindex $point 1]]] clock_pad_$::pad_count $::pad_buffer
        dict lappend ::group_pads $clock,$group clock_pad_$::pad_count
        incr ::pad_count
        incr total
      }

      # A group that came out later than the target by more than half a
      # buffer loses its last buffer, the one beside its pin.
      if {$gap < -$step / 2 && [dict exists $::group_pads $clock,$group] && [llength [dict get $::group_pads $clock,$group]] > 0} {
        remove_pad [lindex [dict get $::group_pads $clock,$group] end]
        dict set ::group_pads $clock,$group [lrange [dict get $::group_pads $clock,$group] 0 end-1]
        set count -1
        incr total
      }
      dict set added $group $count
    }
    if {$total == 0} {
      break
    }
    global_connect
    legalise
  }
}

set_propagated_clock [all_clocks]

# Core clock: register taps, clock gates and tile pins.
set entries {}
set pads {}
dict for {key tap} $taps {
  lassign $key unit kind
  if {$kind eq "registers"} {
    dict set entries [$tap getName] "tap $unit"
    dict set pads "tap $unit" [$tap findITerm A]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set entries [$inst getName] "gate [$inst getName]"
    dict set pads "gate [$inst getName]" [$inst findITerm CLK]
  }
}
set tile_groups {}
foreach tile {0 1 2 3 4 5 6 7} iterm $tile_core_pins {
  dict set tile_groups "tile $tile" $iterm
  dict set pads "tile $tile" $iterm
}

# Shared buffers: ahead of the top's trunk for every tap and clock gate, then
# ahead of each unit root for its taps' groups, then ahead of each tap of clock
# gates for its gates.
set top_groups [lmap group [dict keys $pads] {expr {[string match tile* $group] ? [continue] : $group}}]
set root_input ""
foreach iterm [$core_mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_input $iterm
  }
}
set shared [list $root_input $top_groups]
dict for {unit root_net} $unit_roots {
  set groups [list "tap $unit"]
  foreach iterm [dict get $tap_loads "$unit gates"] {
    lappend groups "gate [[$iterm getInst] getName]"
  }
  lappend shared [[[$root_net getFirstOutput] getInst] findITerm A] $groups
}
dict for {key iterms} $tap_loads {
  lassign $key unit kind
  if {$kind eq "gates" && [llength $iterms] > 1} {
    lappend shared [[dict get $taps $key] findITerm A] [lmap iterm $iterms {string cat "gate " [[$iterm getInst] getName]}]
  }
}
balance_clock core_clk $entries $pads $tile_groups $shared

# Ring clock: the top's ring registers, behind the ring multiplexer, and the
# tile pins.
set ring_mux_net [$block findNet top_ring_clk]
set ring_mux [[$ring_mux_net getFirstOutput] getInst]
set entries [dict create [$ring_mux getName] "top ring"]
set pads [dict create "top ring" [multiplexer_input $ring_mux_net ring_clk]]
set tile_groups {}
foreach tile {0 1 2 3 4 5 6 7} iterm $tile_ring_pins {
  dict set tile_groups "tile $tile" $iterm
  dict set pads "tile $tile" $iterm
}
balance_clock ring_clk $entries $pads $tile_groups

# The multiplexer output gate's input from the shared scan gate, by way of a
# buffer of its own (SELECT INPUTS), so that each branch can be delayed alone.
proc scan_side {mux} {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *_mux_input* [[$driver getInst] getName]]} {
      return $iterm
    }
  }
  error "no buffered scan input on [$mux getName]"
}

# Shift phases: scan_clk0 reaches the top's core registers through the core
# multiplexer, its ring registers through the ring multiplexer, and tiles 0
# and 7; each other phase two tiles.
# The clock gates' test enable is scan_en, and with it held at 1 OpenSTA passes
# no rising edge through a gate (its arc is conditional), so scan_en is left
# free here: each multiplexer then passes both its clocks, each by its own name.
set_case_analysis 1 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
dict for {phase pair} $phase_tiles {
  set entries {}
  set pads {}
  if {$phase eq "scan_clk0"} {
    set entries [dict create [$core_mux getName] "top core" [$ring_mux getName] "top ring"]
    set pads [dict create "top core" [scan_side $core_mux] "top ring" [scan_side $ring_mux]]
  }
  set tile_groups {}
  foreach tile $pair {
    dict set tile_groups "tile $tile" [dict get $scan_pins $tile]
    dict set pads "tile $tile" [dict get $scan_pins $tile]
  }
  balance_clock $phase $entries $pads $tile_groups
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "clock balance: $pad_count buffers inserted, [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_pad_*]] left"

# TREE REPORT
source flow/lakeshore_gse/clock_report.tcl
estimate_parasitics -placement
clock_report_tile_views
clock_report tree

# TILE SCAN INPUTS
# No top register runs on a shift phase in func mode, nor on phases 1 to 3 in
# shift mode, so the tiles' scan_in ports count from the phase's ideal edge,
# while each tile samples them at its pin's arrival plus its own insertion
# (about 1 ns at SS). The hold repair stopped after six delay cells on each such
# port, 532 ps short at SS. Each tile scan_in pin gets a chain of delay cells
# sized from its hold slack at both corners, before repair.
set cell_delays {SS 70e-12 FF 34e-12}
set chained 0
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    set cells 0
    foreach corner {SS FF} {
      set ends [find_timing_paths -path_delay min -to $pin -corner $corner]
      if {[llength $ends] == 0} {
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      set need [expr {-[sta::time_ui_sta $slack] + 10e-12}]
      set cells [expr {max($cells, int(ceil($need / [dict get $cell_delays $corner])))}]
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [string map {[ _ ] {}} scan_delay_[$tile getName]_[[$iterm getMTerm] getName]]
    for {set index 0} {$index < $cells} {incr index} {
      delay_buffer $iterm $location ${name}_$index HB4xp67_ASAP7_75t_L SIGNAL
      incr chained
    }
  }
}
puts "tile scan inputs: $chained delay cells"

# NON-DEFAULT RULES
# The tree builder gives its root nets double spacing (268 nets here). With the
# top's channels full, the global router ran round after round of congestion
# iterations, taking the rule off six nets a round, and had not finished after
# an hour. Without the rules the same route took three minutes.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The core clock's trunks (to the tiles and to the top's taps) take double
# spacing instead, on their few nets only. Their width stays, so that the
# routed trunks keep the resistance that the balance above was computed with.
set tech [ord::get_db_tech]
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacings
set rule_nets 0
foreach net $trunk_nets {
  if {[regexp {^(core|top)_trunk_} [[[$net getFirstOutput] getInst] getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr rule_nets
  }
}
puts "trunk nets with a non-default rule: $rule_nets"

# SETUP REPAIR AFTER THE TREE
# With the ingress FIFOs ungated, 2,522 endpoints failed after the tree, and the
# repair's last phase, which retimes every failing endpoint, ran over an hour
# without a result. The repair stops after its regular passes.
lappend setup_repair_options -skip_last_gasp
