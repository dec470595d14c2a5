source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# SHIFT-MODE HOLD ON THE ROUTED WIRES
# The functional session (route_eco.tcl) sees neither the shift mode's hold
# checks nor what its setup swaps cost them; the routed tile missed shift-mode
# hold at FF by 2.5 ps at sign-off (msg_in_data[39], 2 endpoints). This session
# takes the functional session's swaps and its extracted wires, reads the shift
# constraints, and slows the cells of failing hold paths at FF by one flavour,
# except the cells that the functional session lists as needed by setup. It
# writes its swaps for route_eco_apply.tcl and saves no database.

# LIBERTY
# The shift mode's clock gates need the libraries without conditions on their
# clock arcs, as in the shift-mode hold stage (hold_shift.tcl).
suppress_message STA 1212
suppress_message PPL 70
foreach lef [kit_lefs] {
  read_lef $lef
}
foreach block $hard_blocks {
  read_lef [hard_block_view $block lef]
}
define_corners SS FF
foreach corner {SS FF} {
  foreach library [clock_gate_libraries $corner $::env(OUT_DIR)/lib] {
    read_liberty -corner $corner $library
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner [hard_block_view $block $corner]
  }
}
set_thread_count $::env(NUM_THREADS)
open_stage route_detail

# The functional session's swaps, on the database before timing starts.
set out $::env(OUT_DIR)
set block [ord::get_db_block]
set stream [open $out/route_eco.swaps]
while {[gets $stream line] >= 0} {
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "route_eco_shift: cannot swap $name to $master"
  }
}
close $stream
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

read_constraints shift
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints shift
set_dont_use $dont_use_cells
read_spef $out/route_eco.spef

set critical [dict create]
set stream [open $out/route_eco.critical]
while {[gets $stream line] >= 0} {
  dict set critical $line 1
}
close $stream

source flow/swaps.tcl
source flow/route_eco_lib.tcl
# The block's own settings for the routed ECO, where it has them.
if {[file exists flow/$::env(BLOCK)/route_eco.tcl]} {
  source flow/$::env(BLOCK)/route_eco.tcl
}
report_stage route_eco_shift_before
for {set pass 1} {$pass <= 3} {incr pass} {
  set swapped [swap_paths min FF $slower 1 [block_setting route_eco_hold_margin 0] $critical]
  if {$swapped eq "0" || [llength $swapped] == 0} {
    break
  }
}

# HOLD BUFFERS
# A path that the swaps leave under the margin has no cell left to slow: the
# third 2026-12-22 build signed off with +3.1 ps of shift-mode hold at FF on
# scan_in[0] into its chain's first SI pin, through six hold buffers of the
# slowest flavour that the repair before global route had put there. Where the
# block's setup sets route_eco_shift_buffer_margin (ps), each SI pin whose hold
# at FF is under that margin after the swaps gets a buffer in front of it, one
# a round, for at most four rounds; the changed nets are estimated again
# between rounds. Only SI pins: with scan_en at 1 they are the shift mode's own
# endpoints, and a buffer in front of one adds nothing to a functional path
# (the functional mode times the chain's steps between registers, with a whole
# cycle of setup). The pins go into route_eco_shift.buffers, in order, and the
# apply session (route_eco_apply.tcl) inserts the same buffers before its
# repair and its new route.
set buffer_margin [block_setting route_eco_shift_buffer_margin 0]
set buffer_cell [block_setting route_eco_shift_buffer_cell BUFx2_ASAP7_75t_R]
set buffers {}
for {set round 1} {$buffer_margin > 0 && $round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -corner FF -slack_max $buffer_margin \
    -group_path_count 2000 -endpoint_path_count 1]
  set count 0
  set other 0
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {![string match */SI $name]} {
      incr other
      continue
    }
    insert_shift_hold_buffer $name $buffer_cell
    lappend buffers $name
    incr count
  }
  puts "route_eco_shift: round $round: [llength $ends] endpoints under $buffer_margin ps at FF, $count SI pins buffered, $other other endpoints left"
  if {$count == 0} {
    break
  }
}
report_stage route_eco_shift

set stream [open $out/route_eco_shift.buffers w]
foreach name $buffers {
  puts $stream $name
}
close $stream
puts "route_eco_shift: [llength $buffers] hold buffers in front of SI pins"

set stream [open $out/route_eco_shift.swaps w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  # The hold buffers above are new cells, listed in route_eco_shift.buffers.
  if {![dict exists $masters $name]} {
    continue
  }
  if {[dict get $masters $name] ne $master} {
    puts $stream "$name $master"
    incr count
  }
}
close $stream
puts "route_eco_shift: $count cells swapped"
