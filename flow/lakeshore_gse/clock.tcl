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

# CLOCK TREES
# A tree from each clock port: core_clk and ring_clk to the eight tiles and
# through the top's clock multiplexers to the top's registers, each shift phase
# to its two tiles (scan_clk0 also to the top's multiplexers). Each tile pin is
# taken with the insertion delay that the tile's timing model gives it. LVT
# buffers, as in the tile, and no dummy loads.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets

# GATED AND UNGATED REGISTERS
# The tree builder meets the clock gates' branches by a chain of delay buffers
# ahead of the ungated registers' tree, and the chain came out one buffer too
# long: the ungated registers arrived 21 ps after the gated ones on average at
# SS. The chain is shortened from its head while the gap is above half the head
# buffer's delay, as in the tile.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Mean SS arrival of the top's gated and ungated registers of CLOCK, in seconds.
proc branch_means {clock} {
  set sums {gated 0.0 free 0.0}
  set counts {gated 0 free 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set side [expr {[clock_gate_of [sta::sta_to_db_pin $pin]] eq "" ? "free" : "gated"}]
    dict set sums $side [expr {[dict get $sums $side] + [dict get $corners SS]}]
    dict incr counts $side
  }
  return [list [expr {[dict get $sums gated] / [dict get $counts gated]}] \
    [expr {[dict get $sums free] / [dict get $counts free]}]]
}

proc pin_arrival {iterm clock corner} {
  set pin [sta::find_pin [$iterm getName /]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times $clock $corner]
}

set_propagated_clock [all_clocks]
set regs_root [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_regs_*core_clk] 0]
while {$regs_root ne ""} {
  estimate_parasitics -placement
  set head ""
  set net [[[$block findInst $regs_root] findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]]} {
      break
    }
    set head [$driver getInst]
    set net [[$head findITerm A] getNet]
  }
  lassign [branch_means core_clk] gated free
  if {$head eq ""} {
    puts [format "Ungated registers %.1f ps after the gated ones, no delay buffer left" [expr {($free - $gated) * 1e12}]]
    break
  }
  set step [expr {[pin_arrival [$head findITerm Y] core_clk SS] - [pin_arrival [$head findITerm A] core_clk SS]}]
  puts [format "Ungated registers %.1f ps after the gated ones, head delay buffer %.1f ps" \
    [expr {($free - $gated) * 1e12}] [expr {$step * 1e12}]]
  if {$free - $gated < $step / 2} {
    break
  }
  set chain [[$head findITerm Y] getNet]
  set input [[$head findITerm A] getNet]
  foreach iterm [$chain getITerms] {
    if {[$iterm getInst] ne $head} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $chain
}

# TILE PINS AGAINST THE TOP'S REGISTERS
# A tile's registers are clocked at its pin's arrival plus its own insertion delay, which
# should meet the mean arrival at the top's registers, so that the port budgets
# of both levels count from one time. The insertion delay is taken midway
# between the minimum and maximum clock tree paths of the tile's timing model.
# Where the tiles come late, buffers go in front of the multiplexer input; where
# they come early, in front of each tile pin, one at a time while the gap is
# above half a buffer's delay. Balanced at SS, since setup sets the period.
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

# Mean gap at CORNER between the tiles' registers (pin arrival and insertion)
# and the top's registers, in seconds; positive when the tiles come late.
proc tile_gap {clock tile_pins corner} {
  set means [lindex [::clock_arrival::measure $clock] 2]
  set sum 0.0
  foreach iterm $tile_pins {
    set sum [expr {$sum + [pin_arrival $iterm $clock $corner] + [tile_insertion [[$iterm getMTerm] getName] $corner]}]
  }
  return [expr {$sum / [llength $tile_pins] - [dict get $means $corner]}]
}

proc balance_tiles {clock clock_port tile_pin mux_net tiles} {
  set tile_pins [lmap tile $tiles {$tile findITerm $tile_pin}]
  set entry [multiplexer_input $mux_net $clock_port]
  set count 0
  while {1} {
    estimate_parasitics -placement
    set gap [tile_gap $clock $tile_pins SS]
    if {$count == 0} {
      set step 20e-12
    } else {
      set step [expr {abs([pin_arrival [$last findITerm Y] $clock SS] - [pin_arrival [$last findITerm A] $clock SS])}]
    }
    puts [format "%s: tile registers %.1f ps from the top's registers at SS (%d delay buffers)" \
      $clock [expr {$gap * 1e12}] $count]
    if {abs($gap) < $step / 2 || $count >= 12} {
      break
    }
    if {$gap > 0} {
      set last [delay_buffer $entry [[$entry getInst] getLocation] ${clock}_delay_top$count]
    } else {
      foreach iterm $tile_pins {
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set last [delay_buffer $iterm $location ${clock}_delay_[[$iterm getInst] getName]_$count]
      }
    }
    incr count
  }
  set gaps {}
  foreach corner {SS FF} {
    lappend gaps [format "%s %.1f ps" $corner [expr {[tile_gap $clock $tile_pins $corner] * 1e12}]]
  }
  puts "$clock: tile registers from the top's registers: [join $gaps {, }]"
}

balance_tiles core_clk core_clk core_clk [$block findNet top_core_clk] $tiles
balance_tiles ring_clk ring_clk ring_clk [$block findNet top_ring_clk] $tiles

# SHIFT-MODE BRANCHES
# In shift mode scan_clk0 reaches the top's ring branch through the ring
# multiplexer at the west end and the core branch through the core multiplexer
# at the south centre, after 300 um of wire and a deeper tree. The core branch's
# registers came 460 ps after the ring branch's at SS, and shift-mode hold
# between the two (the ring crossing's registers and synchronisers) took most of
# 3,413 hold buffers. Delay cells go in front of the ring multiplexer's scan
# input while the ring branch is early by more than half a cell's delay.
proc shift_branch_means {ring_names} {
  set sums {ring 0.0 core 0.0}
  set counts {ring 0 core 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] scan_clk0] {
    set side [expr {[dict exists $ring_names [sta::get_full_name $pin]] ? "ring" : "core"}]
    dict set sums $side [expr {[dict get $sums $side] + [dict get $corners SS]}]
    dict incr counts $side
  }
  return [list [expr {[dict get $sums ring] / [dict get $counts ring]}] \
    [expr {[dict get $sums core] / [dict get $counts core]}]]
}

set ring_names {}
foreach pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] ring_clk]] {
  dict set ring_names [sta::get_full_name $pin] 1
}
set ring_mux [[[$block findNet top_ring_clk] getFirstOutput] getInst]
set ring_entry ""
foreach iterm [$ring_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ring_clk_mux_input* [[$driver getInst] getName]]} {
      set ring_entry $iterm
    }
  }
}
if {$ring_entry eq ""} {
  error "no buffered scan input on the ring multiplexer"
}
set_case_analysis 1 [get_ports {test_mode scan_en}]
set count 0
while {1} {
  estimate_parasitics -placement
  lassign [shift_branch_means $ring_names] ring core
  if {$count == 0} {
    set step 60e-12
  } else {
    set step [expr {abs([pin_arrival [$last findITerm Y] scan_clk0 SS] - [pin_arrival [$last findITerm A] scan_clk0 SS])}]
  }
  puts [format "scan_clk0: ring branch %.1f ps before the core branch at SS (%d delay cells)" \
    [expr {($core - $ring) * 1e12}] $count]
  if {$core - $ring < $step / 2 || $count >= 16} {
    break
  }
  set last [delay_buffer $ring_entry [[$ring_entry getInst] getLocation] scan_clk0_delay_ring$count HB4xp67_ASAP7_75t_L]
  incr count
}

# The first shift phase clocks the top's registers through the core clock
# multiplexer and tiles 0 and 7 directly, so it is balanced with the shift
# mode's case analysis, which is then undone for the functional mode.
balance_tiles scan_clk0 scan_clk0 scan_clk [$block findNet top_core_clk] [list [lindex $tiles 0] [lindex $tiles 7]]
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# SETUP REPAIR AFTER THE TREE
# With the ingress FIFOs ungated, 2,522 endpoints failed after the tree, and the
# repair's last phase, which retimes every failing endpoint, ran over an hour
# without a result. The repair stops after its regular passes.
lappend setup_repair_options -skip_last_gasp
