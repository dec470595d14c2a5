# Replace every DFFHQNx<n> by the scan flop SDFHx<n> of the same flavour, keeping the
# instance name and its D, CLK and QN nets. SE goes to the scan enable net; SI stays
# open until the chains are stitched. Returns the number of flops replaced.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  return $count
}

# CLOCK BRANCHES
# The net at the root of the clock branch that NET belongs to: the walk goes back
# through buffers, inverters and clock gates, and stops at the first other driver
# (the clock multiplexer) or at a port.
proc scan_clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $net
    }
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc scan_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Position of an instance or port along the scan port edge (along) and away
# from it (depth), in um.
proc scan_edge_position {box edge die dbu} {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch $edge {
    west {return [list $y [expr {$x - [$die xMin] / double($dbu)}]]}
    east {return [list $y [expr {[$die xMax] / double($dbu) - $x}]]}
    south {return [list $x [expr {$y - [$die yMin] / double($dbu)}]]}
    north {return [list $x [expr {[$die yMax] / double($dbu) - $y}]]}
  }
}

# SCAN CHAINS
# Stitch every scan flop into CHAIN_COUNT chains, chain i from scan_in[i] to
# scan_out[i], and describe them in DESCRIPTION (json). Each chain takes a strip
# of equal flop count across the scan port edge, out through one half of it and
# back through the other. Flops of another clock branch than the chain's main
# one form one block at their middle position, behind a lockup latch on the
# launching flop's clock. A synchroniser's first stage is always followed by its
# own second stage, so it never ends a chain. SDFH has only QN, so every flop
# inverts.
proc stitch_scan_chains {chain_count lockup_cell description} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lockup_master [$db findMaster $lockup_cell]
  if {$lockup_master eq "NULL"} {
    error "stitch_scan_chains: no cell $lockup_cell"
  }

  # SCAN PORTS
  # The edge nearest to the scan inputs decides the strips' direction.
  set in_ports {}
  set out_ports {}
  set sums {0.0 0.0}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "stitch_scan_chains: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    lappend in_ports $in_port
    lappend out_ports $out_port
    set box [[lindex [$in_port getBPins] 0] getBBox]
    lset sums 0 [expr {[lindex $sums 0] + ([$box xMin] + [$box xMax]) / 2.0}]
    lset sums 1 [expr {[lindex $sums 1] + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set port_x [expr {[lindex $sums 0] / $chain_count}]
  set port_y [expr {[lindex $sums 1] / $chain_count}]
  set gaps [list \
    west [expr {$port_x - [$die xMin]}] east [expr {[$die xMax] - $port_x}] \
    south [expr {$port_y - [$die yMin]}] north [expr {[$die yMax] - $port_y}]]
  set edge west
  foreach {side gap} $gaps {
    if {$gap < [dict get $gaps $edge]} {
      set edge $side
    }
  }
  set in_places {}
  set out_places {}
  foreach in_port $in_ports out_port $out_ports {
    lappend in_places [scan_edge_position [[lindex [$in_port getBPins] 0] getBBox] $edge $die $dbu]
    lappend out_places [scan_edge_position [[lindex [$out_port getBPins] 0] getBBox] $edge $die $dbu]
  }

  # FLOPS
  # A unit is one flop, or a synchroniser's two stages kept together:
  # {along depth domain names}.
  set flops {}
  set roots {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "stitch_scan_chains: [$inst getName] has no clock"
    }
    set clock_name [$clock_net getName]
    if {![dict exists $roots $clock_name]} {
      dict set roots $clock_name [[scan_clock_root $clock_net] getName]
    }
    dict set flops [$inst getName] [list $inst [dict get $roots $clock_name]]
  }
  set flop_count [dict size $flops]
  if {$flop_count < $chain_count} {
    error "stitch_scan_chains: $flop_count scan flops for $chain_count chains"
  }
  set second_stages {}
  dict for {name flop} $flops {
    if {[string first first_stage $name] >= 0} {
      set second [string map {first_stage second_stage} $name]
      if {[dict exists $flops $second]} {
        dict set second_stages $second $name
      }
    }
  }
  set units {}
  dict for {name flop} $flops {
    if {[dict exists $second_stages $name]} {
      continue
    }
    lassign $flop inst domain
    set names [list $name]
    set second [string map {first_stage second_stage} $name]
    if {$second ne $name && [dict exists $second_stages $second]} {
      lappend names $second
    }
    lassign [scan_edge_position [$inst getBBox] $edge $die $dbu] along depth
    lappend units [list $along $depth $domain $names]
  }

  # STRIPS
  # Equal flop counts, in order along the edge; the chains take them in the order
  # of their scan_in ports.
  set units [lsort -real -index 0 $units]
  set strips {}
  set strip {}
  set taken 0
  set index 1
  foreach unit $units {
    lappend strip $unit
    incr taken [llength [lindex $unit 3]]
    if {$index < $chain_count && $taken >= round(double($flop_count) * $index / $chain_count)} {
      lappend strips $strip
      set strip {}
      incr index
    }
  }
  lappend strips $strip
  set chain_order {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_order [list $chain [lindex $in_places $chain 0]]
  }
  set chain_order [lsort -real -index 1 $chain_order]

  # CHAIN ORDER
  set chains {}
  foreach strip $strips entry $chain_order {
    set chain [lindex $entry 0]
    set start_along [lindex $entry 1]
    set middle [expr {[llength $strip] / 2}]
    set low [lrange $strip 0 [expr {$middle - 1}]]
    set high [lrange $strip $middle end]
    set halves {}
    foreach part [list $low $high] {
      set first [lindex $part 0 0]
      set last [lindex $part end 0]
      lappend halves [list [expr {abs(($first + $last) / 2.0 - $start_along)}] \
        [expr {max(1.0, ($last - $first) / 4.0)}] $part]
    }
    set halves [lsort -real -index 0 $halves]

    # Out through the half nearer the scan input, back through the other, in
    # columns that alternate in direction.
    set path {}
    foreach leg $halves direction {1 -1} {
      lassign $leg distance column_width part
      set keyed {}
      foreach unit $part {
        set column [expr {int(floor([lindex $unit 1] / $column_width))}]
        set along [lindex $unit 0]
        if {$column % 2} {
          set along [expr {-$along}]
        }
        lappend keyed [list [expr {$direction * $column}] $along $unit]
      }
      foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend path [lindex $item 2]
      }
    }

    # Flops of other clock branches as one block each, where it adds the least
    # wire; a lockup latch counts as 10 um.
    set branches {}
    foreach unit $path {
      dict lappend branches [lindex $unit 2] $unit
    }
    set main ""
    dict for {domain members} $branches {
      if {$main eq "" || [llength $members] > [llength [dict get $branches $main]]} {
        set main $domain
      }
    }
    set sequence [dict get $branches $main]
    dict for {domain members} $branches {
      if {$domain eq $main} {
        continue
      }
      set best_cost 1e12
      set best_gap 0
      set count [llength $sequence]
      for {set gap 0} {$gap <= $count} {incr gap} {
        if {$gap == 0} {
          set before [lindex $in_places $chain]
        } else {
          set before [lrange [lindex $sequence [expr {$gap - 1}]] 0 1]
        }
        if {$gap == $count} {
          set after [lindex $out_places $chain]
        } else {
          set after [lrange [lindex $sequence $gap] 0 1]
        }
        set cost [expr {[scan_distance $before [lindex $members 0]] \
          + [scan_distance [lindex $members end] $after] - [scan_distance $before $after] \
          + 10.0 * (($gap > 0) + ($gap < $count))}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best_gap $gap
        }
      }
      set sequence [concat [lrange $sequence 0 [expr {$best_gap - 1}]] $members \
        [lrange $sequence $best_gap end]]
    }
    set order {}
    foreach unit $sequence {
      foreach name [lindex $unit 3] {
        lappend order $name
      }
    }
    dict set chains $chain $order
  }

  # STITCHING
  set stream [open $description w]
  puts $stream "{\"design\": [scan_json_string [$block getName]], \"lockup_cell\": [scan_json_string $lockup_cell], \"chains\": \["
  set lockup_total 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [dict get $chains $chain]
    set in_port [lindex $in_ports $chain]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $net
    }
    set cells {}
    set lockups {}
    set previous ""
    foreach name $order {
      lassign [dict get $flops $name] inst domain
      if {$previous ne "" && $domain ne [lindex [dict get $flops $previous] 1]} {
        set launch [lindex [dict get $flops $previous] 0]
        set lockup_name "scan_lockup_${chain}_[llength $lockups]"
        set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
        [$lockup findITerm D] connect $net
        [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set net [odb::dbNet_create $block "${lockup_name}_q"]
        [$lockup findITerm Q] connect $net
        set location [$launch getLocation]
        $lockup setLocation [lindex $location 0] [lindex $location 1]
        $lockup setPlacementStatus PLACED
        lappend lockups $lockup_name
        lappend cells $lockup_name
      }
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $cells]"]
        $output connect $net
      }
      lappend cells $name
      set previous $name
    }
    if {[string first first_stage $previous] >= 0} {
      error "stitch_scan_chains: chain $chain would end on $previous"
    }

    # The scan output leaves its tie cell for the last flop.
    set out_port [lindex $out_ports $chain]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      set tie ""
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $tie_net
        if {$tie ne ""} {
          odb::dbInst_destroy $tie
        }
      }
    }

    set length [expr {[llength $cells] - [llength $lockups]}]
    incr lockup_total [llength $lockups]
    puts [format "scan chain %d: %d flops, %d lockup latches, %s" $chain $length [llength $lockups] \
      [expr {$length % 2 ? "inverting" : "not inverting"}]]
    set quoted {}
    foreach cell $cells {
      lappend quoted [scan_json_string $cell]
    }
    set quoted_lockups {}
    foreach cell $lockups {
      lappend quoted_lockups [scan_json_string $cell]
    }
    puts $stream "  {\"index\": $chain, \"scan_in\": [scan_json_string [$in_port getName]],\
      \"scan_out\": [scan_json_string [$out_port getName]], \"length\": $length,\
      \"inversions\": $length, \"lockups\": \[[join $quoted_lockups {, }]\],\
      \"cells\": \[[join $quoted {, }]\]}[expr {$chain < $chain_count - 1 ? "," : ""}]"
  }
  puts $stream "\]}"
  close $stream
  return $lockup_total
}

# SIMULATION NETLIST
# The block's netlist without physical-only cells, for the shift simulation, and
# an empty module for each hardened block it holds, with that block's ports.
proc write_scan_netlist {netlist stubs} {
  set block [ord::get_db_block]
  set physical {}
  set hardened {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set hardened [$master getName] $master
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
        incr signals
      }
    }
    if {$signals == 0} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $netlist

  set stream [open $stubs w]
  dict for {name master} $hardened {
    set ports {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      set direction [string tolower [$mterm getIoType]]
      if {[regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> base bit]} {
        if {[dict exists $ports $base]} {
          lassign [dict get $ports $base] direction high low
          set high [expr {max($high, $bit)}]
          set low [expr {min($low, $bit)}]
        } else {
          set high $bit
          set low $bit
        }
        dict set ports $base [list $direction $high $low]
      } else {
        dict set ports [$mterm getName] [list $direction {} {}]
      }
    }
    puts $stream "module $name ([join [dict keys $ports] {, }]);"
    dict for {port entry} $ports {
      lassign $entry direction high low
      if {$high eq ""} {
        puts $stream "  $direction $port;"
      } else {
        puts $stream "  $direction \[$high:$low\] $port;"
      }
    }
    puts $stream "endmodule"
  }
  close $stream
}

# CHAIN ORDER BY CLOCK ARRIVAL
# Run once the clock tree is built. Neighbouring flops on different leaves of the
# tree gave 5,044 hold misses on the scan inputs at FF, mostly by a few ps, and
# their 7,331 hold buffers cost 31% of the tile's wire length in legalisation.
# Within each run of WINDOW units between lockup latches, the flops are put in
# order of falling clock arrival at CORNER, so that each step launches no earlier
# than it captures; only the step into the next run loses that. A synchroniser's
# two stages stay together. The chains are read from DESCRIPTION and written to
# ORDERED. Returns the number of scan inputs moved.
proc order_scan_chains_by_clock {description ordered window corner} {
  package require json
  set block [ord::get_db_block]
  set stream [open $description r]
  set contents [json::json2dict [read $stream]]
  close $stream
  set chains [dict get $contents chains]
  set moved 0
  set rewritten {}
  foreach chain $chains {
    set cells [dict get $chain cells]
    set lockups [dict get $chain lockups]

    # Units of one flop, or of a synchroniser's two stages, in runs that lockup
    # latches bound.
    set runs {}
    set run {}
    for {set index 0} {$index < [llength $cells]} {incr index} {
      set name [lindex $cells $index]
      if {$name in $lockups} {
        lappend runs $run [list [list $name]]
        set run {}
        continue
      }
      set unit [list $name]
      if {[string first first_stage $name] >= 0 && $index + 1 < [llength $cells]
          && [lindex $cells [expr {$index + 1}]] eq [string map {first_stage second_stage} $name]} {
        incr index
        lappend unit [lindex $cells $index]
      }
      lappend run $unit
    }
    lappend runs $run

    set order {}
    foreach run $runs {
      if {[llength $run] == 1 && [lindex $run 0 0] in $lockups} {
        lappend order [lindex $run 0 0]
        continue
      }
      for {set first 0} {$first < [llength $run]} {incr first $window} {
        set keyed {}
        foreach unit [lrange $run $first [expr {$first + $window - 1}]] {
          set clock_pin [[$block findInst [lindex $unit 0]] findITerm CLK]
          set pin [sta::find_pin [$clock_pin getName /]]
          set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
          set arrival 0.0
          dict for {clock corners} $times {
            set arrival [dict get $corners $corner]
          }
          lappend keyed [list $arrival $unit]
        }
        foreach item [lsort -real -decreasing -index 0 $keyed] {
          lappend order {*}[lindex $item 1]
        }
      }
    }

    # RESTITCH
    # The chain keeps its head net (scan_in or its buffer) and its tail load
    # (scan_out or its buffer); every scan input and lockup data pin takes the
    # output net of the cell now before it.
    set head [[[$block findInst [lindex $cells 0]] findITerm SI] getNet]
    set tail_net [[[$block findInst [lindex $cells end]] findITerm QN] getNet]
    set out_port [$block findBTerm [dict get $chain scan_out]]
    # The tail load is the port itself or the input of the buffer nearest the
    # tail on the way to the port: the port's own buffer, or a repeater that the
    # design repair put on a long wire to it.
    set tail_load ""
    set net [$out_port getNet]
    if {$net eq $tail_net} {
      set tail_load $out_port
    }
    while {$tail_load eq "" && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set buffer [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set input [$buffer findITerm A]
      set net [$input getNet]
      if {$net eq $tail_net} {
        set tail_load $input
      }
    }
    if {$tail_load eq ""} {
      error "order_scan_chains_by_clock: no scan_out load on the tail of chain [dict get $chain index]"
    }
    set net $head
    foreach name $order {
      set inst [$block findInst $name]
      if {$name in $lockups} {
        set input [$inst findITerm D]
        set output [$inst findITerm Q]
      } else {
        set input [$inst findITerm SI]
        set output [$inst findITerm QN]
      }
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        incr moved
      }
      set net [$output getNet]
    }
    if {$net ne $tail_net} {
      $tail_load disconnect
      $tail_load connect $net
    }
    dict set chain cells $order
    lappend rewritten $chain
  }

  set stream [open $ordered w]
  puts $stream "{\"design\": [scan_json_string [$block getName]], \"lockup_cell\": [scan_json_string [dict get $contents lockup_cell]], \"chains\": \["
  foreach chain $rewritten {
    set quoted {}
    foreach cell [dict get $chain cells] {
      lappend quoted [scan_json_string $cell]
    }
    set quoted_lockups {}
    foreach cell [dict get $chain lockups] {
      lappend quoted_lockups [scan_json_string $cell]
    }
    puts $stream "  {\"index\": [dict get $chain index], \"scan_in\": [scan_json_string [dict get $chain scan_in]],\
      \"scan_out\": [scan_json_string [dict get $chain scan_out]], \"length\": [dict get $chain length],\
      \"inversions\": [dict get $chain inversions], \"lockups\": \[[join $quoted_lockups {, }]\],\
      \"cells\": \[[join $quoted {, }]\]}[expr {$chain eq [lindex $rewritten end] ? "" : ","}]"
  }
  puts $stream "\]}"
  close $stream
  return $moved
}
