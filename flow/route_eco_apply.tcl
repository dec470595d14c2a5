source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
# Both corners: sign-off read the rebuilt tile's worst slew at FF (333.3 ps
# against 320), where a session at SS alone saw none over.
load_kit {SS FF}
open_stage route_detail

source flow/route_eco_lib.tcl
# The block's own settings for the routed ECO, where it has them.
if {[file exists flow/$::env(BLOCK)/route_eco.tcl]} {
  source flow/$::env(BLOCK)/route_eco.tcl
}

set block [ord::get_db_block]
# THRESHOLD SWAPS
# The swaps chosen by the routed ECO sessions, the functional one's first and
# then the shift-mode hold session's, on the routed database as the detailed
# router left it, before the repair below, so that the repair sees the slew
# that the swaps leave (the functional session swaps the drivers of nets near
# the slew limit to faster flavours). With the swaps applied first, the ECO's
# detailed route stopped with DRT-1231 on a scan flop's SE pin; with the swaps
# after the repair, it stopped so too, on a register's D pin (second
# 2026-12-22 build), so the swaps were not the cause.
foreach file {route_eco.swaps route_eco_shift.swaps} {
  set count 0
  set stream [open $::env(OUT_DIR)/$file]
  while {[gets $stream line] >= 0} {
    # Split, not read as a list, which would drop the escapes of bus brackets.
    lassign [split $line " "] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
      error "route_eco: cannot swap $name to $master"
    }
    incr count
  }
  close $stream
  puts "route_eco: $count swaps of $file applied"
}

# SLEW AND CAPACITANCE ON THE ROUTED WIRES
# The repair at global route aims under the limits by the block's margin, yet
# some routed nets still pass them: the routed tile had 24 pins over the slew
# limit, all on one placement buffer's net whose 31 loads lie 50 um from it
# (360 ps against 320 at sign-off). The repair runs again here on the extracted
# wires (the routed ECO session's parasitics), aiming under the limits by the
# block's route_eco_slew_margin (percent), where the block's setup sets
# route_eco_repair. Only the nets of the cells that it
# adds, resizes or moves lose their wires; the incremental global router and
# the detailed router route those again, and every other net keeps its wires.
set placed [placed_cells]
# A route of the repair that stops or leaves violations is marked
# (eco_route_failed), so that make runs the session again without the repair
# only then, and not on any other error; marks of an earlier run go first.
file delete -force $::env(OUT_DIR)/route_eco.route_stopped $::env(OUT_DIR)/route_eco_retry.next
set repair [block_setting route_eco_repair 0]
# ROUTE_ECO_REPAIR=0: the session again without the repair, after a run whose
# detailed route stopped (route.mk, top.mk); the swaps alone are applied.
if {[info exists ::env(ROUTE_ECO_REPAIR)] && $::env(ROUTE_ECO_REPAIR) eq "0"} {
  puts "route_eco: the repair is left out (ROUTE_ECO_REPAIR=0), after its detailed route stopped"
  set repair 0
}
if {$repair} {
  read_constraints func
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_constraints func
  set_dont_use $dont_use_cells
  # Delay cells repeat nothing: with them free, 400 of the 444 buffers that the
  # repair put into the routed top were HB1xp67, up to 584 ps at their outputs.
  set_dont_use {HB*_ASAP7*}
  read_spef $::env(OUT_DIR)/route_eco.spef
  set scene [sta::cmd_scene]

  # SHIFT-MODE HOLD BUFFERS
  # The SI pins in front of which the shift-mode session chose a buffer
  # (route_eco_shift.tcl), in its order; they are inserted below, once the
  # incremental global route has started.
  set stream [open $::env(OUT_DIR)/route_eco_shift.buffers]
  set shift_pins [split [string trim [read $stream]] "\n"]
  close $stream
  set shift_buffers [llength $shift_pins]
  set margin [block_setting route_eco_slew_margin 10]

  # The repair runs where some pin is over a limit itself on the extracted
  # wires, and then aims under the limits by the margin. Pins that are only
  # within the margin need no new routing: on the rebuilt tile, nine nets within
  # 10% of the slew limit and none over it took buffers, and the detailed route
  # of the ECO then stopped with DRT-1231 (no access point for a scan flop's SE
  # pin on one of those nets) however many neighbours' wires it routed again.
  # The check holds the kit's 320 ps slew limit under by the block's
  # route_eco_trigger_margin (percent), since sign-off's extraction reads some
  # nets slower than this session's.
  set trigger [block_setting route_eco_trigger_margin 0]
  set_max_transition [expr {320.0 * (1.0 - $trigger / 100.0)}] [current_design]
  set over [drivers_over_limits]
  set_max_transition 320 [current_design]
  puts "route_eco: [dict size $over] drivers within $trigger% of the slew limit or over the capacitance limit on the extracted wires, at SS or FF"
  set slew_repair [expr {[dict size $over] > 0}]

  # HOLD
  # Where the block's setup sets route_eco_hold_repair, hold in the functional
  # mode is repaired here too, with buffers, up to the block's
  # routed_hold_margin (ps) at SS and FF, after the threshold swaps above:
  # sign-off reads the tile's hold 2 to 3 ps under the flow's figure and flat
  # timing a block's own hold 4 to 6 ps under the block's, and the swaps alone
  # left -0.6 ps in the flow's view on the second 2026-12-22 build.
  set hold_margin [block_setting routed_hold_margin 7]
  set hold_repair 0
  if {[block_setting route_eco_hold_repair 0]} {
    set hold [sta::worst_slack_cmd min]
    puts "route_eco: worst hold [sta::format_time $hold 1] ps at SS and FF after the swaps, margin $hold_margin ps"
    set hold_repair [expr {$hold < $hold_margin * 1e-12}]
  }
  if {!$slew_repair && !$hold_repair && $shift_buffers == 0} {
    set repair 0
  }
}
if {$repair} {

  # Wire estimates
  # repair_design finds its violations on the extracted wires but places its
  # buffers by estimates on Steiner trees, which read less wire than was
  # routed. The estimate's wire capacitance is scaled by the block's
  # route_eco_wire_scale, for the buffers and for the nets they change, which
  # lose their extracted wires here.
  set wire_scale [block_setting route_eco_wire_scale 1.0]
  set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9 * $wire_scale}]

  # The layers and the capacity held back as at global route (eco_routing_settings).
  eco_routing_settings
  global_route -start_incremental
  # The shift-mode session's buffers, inserted after the incremental global
  # route has started, which routes only the nets that change after its start:
  # inserted before it, the 9 of 52 buffers that legalisation did not move
  # kept their output nets without a global route, and so without a detailed
  # one (the first tile built with them: 9 open nets at sign-off).
  foreach pin $shift_pins {
    insert_shift_hold_buffer $pin [block_setting route_eco_shift_buffer_cell BUFx2_ASAP7_75t_R]
  }
  puts "route_eco: $shift_buffers shift-mode hold buffers inserted in front of SI pins"
  if {$shift_buffers > 0} {
    legalise_changed $placed
  }
  if {$slew_repair} {
    repair_design -slew_margin $margin -cap_margin $margin
    legalise_changed $placed
  }

  # NETS THAT THE DESIGN REPAIR PASSES OVER
  # repair_design skips a net whose driver is constant under the mode's case
  # analysis, such as test_mode's decode into the clock multiplexers' selects
  # (836 ps at its far loads on the routed top), and every clock net. It sizes
  # a driver only against the Liberty's output limits, so a driver over the
  # SDC's slew limit (an INVx1 into a bank link around a tile) keeps its size.
  # And its repeaters, placed on estimates and then legalised, can leave a net
  # over a limit. Each driver still over a limit, read on the extracted wires
  # of the unchanged nets and the estimates of the changed ones, is repaired on
  # its own with repeaters at most max_wire_length apart, a driver whose own
  # pin is over also one size up, and the new cells are legalised again.
  set max_length [sta::distance_ui_sta [block_setting max_wire_length 0]]
  for {set round 1} {$slew_repair} {incr round} {
    estimate_changed_nets $placed
    set drivers [drivers_over_limits]
    puts "route_eco: [dict size $drivers] drivers over the slew or capacitance limit after round $round"
    if {[dict size $drivers] == 0 || $round == 4} {
      break
    }
    dict for {name own} $drivers {
      if {$own} {
        upsize_driver $name
      }
      rsz::repair_net_cmd [get_nets -of_objects [get_pins $name]] $max_length $margin $margin
    }
    legalise_changed $placed
  }
  if {$hold_repair} {
    estimate_changed_nets $placed
    repair_timing -hold -hold_margin $hold_margin
    legalise_changed $placed
    estimate_changed_nets $placed
    puts "route_eco: hold after the repair [sta::format_time [sta::worst_slack_cmd min] 1] ps, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps on the extracted wires and the changed nets' estimates"
  }

  # NEW ROUTING
  # The block's route_eco_reroute: changed, the changed nets alone lose their
  # wires and are routed again (route_changed); all, every signal net loses its
  # wires and the detailed router routes the block again along its guides
  # (route_all), since on the tile the incremental detailed route stopped with
  # DRT-1231 on pins that the ECO had not touched, in the session and again in
  # fresh sessions (a scan flop's SE pin each time, a new one in each session).
  # A route that stops is saved for a fresh session or marked (eco_route_failed).
  if {[block_setting route_eco_reroute changed] eq "all"} {
    set command [list route_all $::env(OUT_DIR)/route_eco.drc.rpt $::env(OUT_DIR)/route_eco_apply.log]
  } else {
    set command [list route_changed $placed $::env(OUT_DIR)/route_eco.drc.rpt $::env(OUT_DIR)/route_eco_apply.log]
  }
  if {[catch $command count options]} {
    eco_route_failed route_eco $count $options
  }
  puts "route_eco: $count nets routed again after the repair"
}

save_stage route_eco
