source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# SCAN ENABLE
# test_mode and scan_en against their 4 ns budget in the scan-enable view
# (constraints/NAME.scan_enable.sdc), in a session of its own after the
# shift-mode repair: setup, then hold. Every other path of the view is timed in
# the three modes, and repairing it here would put cells on functional paths
# (the view lets every D pin through), so paths from every register and every
# other input are false here; only the two ports' paths are repaired.
#
# Setup: the placement's design-rule repair drives each port's loads through a
# chain of buffers, one after another along the rows; at the top's tree the
# chain reached the tiles' scan_en pins 3.1 ns after the pin at SS, and with
# the tile's own 2.3 ns inside its model the path missed the bound of one shift
# period by 262 ps. The margin is the block's scan_enable_setup_margin (ps), 50
# where its setup sets none.
#
# Hold: the ports' input delay counts from the mean clock arrival at the
# registers, so a scan flop near the port whose clock comes late misses hold at
# the edge that launches the change (at the tile's tree 63 SE pins on the port
# buffer's own net, by up to 38 ps at SS), and so does each tile's scan_en pin,
# whose model holds the tile's own clock insertion. The margin is the block's
# scan_enable_hold_margin (ps), 10 where its setup sets none.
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
open_stage hold_shift
read_constraints scan_enable
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints scan_enable
set others {}
foreach port [all_inputs] {
  if {[get_name $port] ni {scan_en test_mode}} {
    lappend others $port
  }
}
# Hold of every path that starts at a register or another input is timed in
# the modes, not here.
set_false_path -hold -from [concat $others [all_registers -clock_pins]]
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_stage scan_enable_before

repair_timing -setup -setup_margin [block_setting scan_enable_setup_margin 50] -skip_last_gasp
repair_timing -hold -hold_margin [block_setting scan_enable_hold_margin 10]
legalise
check_placement -verbose
global_connect

save_stage hold_shift
estimate_parasitics -placement
report_stage scan_enable
