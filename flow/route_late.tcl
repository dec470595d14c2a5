source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
# The block's own settings for the routed ECO (routed_hold_margin), where it has them.
if {[file exists flow/$::env(BLOCK)/route_eco.tcl]} {
  source flow/$::env(BLOCK)/route_eco.tcl
}
load_kit {SS FF}
open_stage route_eco
read_constraints func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints func
set_dont_use $dont_use_cells

# SETUP SWAPS AFTER THE ROUTED ECO'S NEW ROUTE
# The routed ECO's apply session routes the tile again after its repair
# (route_eco_apply.tcl), and on the third 2026-12-22 build its hold buffers
# took setup to -9.2 ps on the extracted wires and the new nets' estimates.
# This session extracts the new wires, and each combinational cell of
# a functional path within the block's route_late_setup_margin (ps) of missing
# setup at SS takes a faster flavour, which needs no new routing; registers keep
# theirs, so that no scan step into an SI pin loses hold in shift mode, which
# this session does not time. A pass that leaves hold at SS or FF worse than
# before it and under the block's routed_hold_margin is undone. The swaps are
# written to route_late.swaps, and route_late_apply.tcl applies them to the
# database, since extraction reorders the database's wires (route_eco.tcl).
set out $::env(OUT_DIR)
set masters [dict create]
set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/route_late.spef
read_spef $out/route_late.spef
report_stage route_late_before

source flow/swaps.tcl
set margin [block_setting route_late_setup_margin 5]
set hold_margin [expr {[block_setting routed_hold_margin 7] * 1e-12}]
# Each pass is swap_paths's (swaps.tcl): one flavour faster for each cell of the
# paths within the margin, hold buffers and the registers left out; a pass
# that is undone goes back to the masters before it.
for {set pass 1} {$pass <= 4} {incr pass} {
  set hold_before [sta::worst_slack_cmd min]
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set count [swap_paths max SS $faster 1 $margin $registers]
  puts "route_late: setup pass $pass, $count cells swapped"
  if {$count == 0} {
    break
  }
  set hold [sta::worst_slack_cmd min]
  if {$hold < $hold_before && $hold < $hold_margin} {
    foreach inst [[ord::get_db_block] getInsts] {
      set master [dict get $before [$inst getName]]
      if {$master ne [[$inst getMaster] getName]} {
        swap_instance [get_cells [$inst getName]] $master
      }
    }
    puts "route_late: setup pass $pass undone: hold fell to [sta::format_time $hold 1] ps"
    break
  }
}
report_stage route_late

set stream [open $out/route_late.swaps w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $stream "$name [[$inst getMaster] getName]"
    incr count
  }
}
close $stream
puts "route_late: $count cells swapped"
