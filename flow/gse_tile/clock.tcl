# CLOCK MULTIPLEXERS
# Synthesis maps each domain's clock multiplexer to AO21x1_ASAP7_75t_R, which
# drove the core tree's root with a 205 ps slew and 74 ps of delay at SS. An LVT
# cell of twice the drive takes its place, like the clock buffers.
set block [ord::get_db_block]
foreach clock_port {core_clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    set mux [$iterm getInst]
    if {[[$mux getMaster] getName] eq "AO21x1_ASAP7_75t_R"} {
      $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
    }
  }
}

# CLOCK TREE
# One tree from each clock port through the tile's clock multiplexers and gates.
# LVT buffers, with the root strong enough for the lane columns' flops. Dummy
# loads are left out: they were 689 cells (84 um2, part of them SLVT), and
# without them the skew stayed at 90 ps at SS.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets

# GATED AND UNGATED BRANCHES
# The tree builder meets the registers behind the clock gates by a chain of delay
# buffers between the core clock multiplexer and the ungated registers, and the
# chain comes out one buffer too long: the ungated registers, the port registers
# among them, arrived 21 ps after the gated ones at SS. The chain is shortened from
# its head while the gap is above half the head buffer's delay.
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

# Mean SS arrival of the gated and of the ungated registers, in seconds.
proc branch_means {clock} {
  set sums {gated 0.0 free 0.0}
  set counts {gated 0 free 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set side [expr {[clock_gate_of [sta::sta_to_db_pin $pin]] eq "" ? "free" : "gated"}]
    dict set sums $side [expr {[dict get $sums $side] + [dict get $corners SS]}]
    dict incr counts $side
  }
  set gated [expr {[dict get $sums gated] / [dict get $counts gated]}]
  set free [expr {[dict get $sums free] / [dict get $counts free]}]
  return [list $gated $free]
}

proc pin_arrival {iterm clock} {
  set pin [sta::find_pin [$iterm getName /]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times $clock SS]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set core_mux [$iterm getInst]
}
set core_mux_output [[$core_mux findITerm Y] getNet]

while {1} {
  set head ""
  foreach iterm [$core_mux_output getITerms] {
    if {[string match delaybuf* [[$iterm getInst] getName]]} {
      set head [$iterm getInst]
    }
  }
  if {$head eq ""} {
    break
  }
  lassign [branch_means core_clk] gated free
  set step [expr {[pin_arrival [$head findITerm Y] core_clk] - [pin_arrival [$head findITerm A] core_clk]}]
  puts [format "Ungated registers %.1f ps after the gated ones, head delay buffer %.1f ps" \
    [expr {($free - $gated) * 1e12}] [expr {$step * 1e12}]]
  if {$free - $gated < $step / 2} {
    break
  }

  # Loads of the head's output move to the multiplexer output.
  set chain [[$head findITerm Y] getNet]
  foreach iterm [$chain getITerms] {
    if {[$iterm getInst] ne $head} {
      $iterm disconnect
      $iterm connect $core_mux_output
    }
  }
  puts "Removed [$head getName]"
  odb::dbInst_destroy $head
  odb::dbNet_destroy $chain
  estimate_parasitics -placement
}

# THE EXPANDER'S REQUEST REGISTER, LATER
# The request register (u_expander/adj_req_vertex_q) samples the input
# adj_req_ready, whose budget counts from the mean clock arrival, and drives
# only the request outputs (318 ps of setup to spare at the tree stage). Its
# paths from adj_req_ready were the tile's worst after routing (-27.5 ps at SS
# on the second 2026-12-22 rebuild, -10.7 ps after the routed swaps): its
# leaves sit within 7 ps of the mean, but the late derate on the reference
# and the early derate on its own clock (5% of some 320 ps each) put its
# capture 51 ps before the reference in the setup check. Buffers are put
# after each of its leaves, one at a time, until its registers come at least
# 20 ps after the mean at SS, four at most, which stays within the 41.7 ps
# that port registers may lie from the mean; on a leaf shared with other
# registers, the first buffer takes only the request register's clock pins.
set late_pattern {u_expander/adj_req_vertex_q*}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set total [expr {$total + [dict get $corners SS]}]
  incr count
}
set core_mean [expr {$total / $count}]
set late_nets {}
foreach pin [get_pins -of_objects [get_cells $late_pattern] -filter "is_clock==1"] {
  dict set late_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set leaf 0
foreach net_name [dict keys $late_nets] {
  incr leaf
  set loads {}
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    if {[string match $late_pattern [get_full_name [get_cells -of_objects $load]]]} {
      lappend loads $load
    }
  }
  set net $net_name
  for {set step 1} {$step <= 4} {incr step} {
    set load [lindex $loads 0]
    # Arrivals are read from the timer's paths, which a netlist change leaves
    # stale until timing is updated.
    sta::worst_slack_cmd max
    set early [expr {$core_mean - [pin_arrival [sta::sta_to_db_pin $load] core_clk]}]
    puts [format "%s: %.1f ps before the mean of core_clk's registers (%.1f ps)" $net [expr {$early * 1e12}] [expr {$core_mean * 1e12}]]
    if {$early < -20e-12} {
      break
    }
    set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    set location [[[sta::sta_to_db_pin $driver] getInst] getLocation]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set at [list [expr {[lindex $location 0] / $micron}] [expr {[lindex $location 1] / $micron}]]
    # The first buffer takes only the request register's pins off a shared
    # leaf; the next ones follow it.
    if {$step == 1} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location $at \
        -buffer_name clkbuf_request_late_${leaf}_$step -net_name clknet_request_late_${leaf}_$step
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -location $at \
        -buffer_name clkbuf_request_late_${leaf}_$step -net_name clknet_request_late_${leaf}_$step
    }
    set net [get_full_name [get_nets -of_objects $load]]
    estimate_parasitics -placement
  }
}
