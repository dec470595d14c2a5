source flow/lib/kit.tcl
source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

# LIBERTY
# With SE held at 1, OpenSTA keeps only the clock gates' conditional CLK to GCLK
# arc, which passes no rising edge, so every register behind a gate would go
# untimed in this mode. The session reads run-time copies of the sequential
# libraries without the conditions on those arcs (clock_gate_libraries).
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
open_stage cts
read_constraints shift
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints shift
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_stage hold_shift_before

# SHIFT HOLD
# In shift mode every register runs on the partition's scan clock, so paths
# between the core and ring domains become paths within one clock. The ring tree
# is short (127 ps at FF against 317 ps in the core tree), so these paths and the
# chains across the domains miss hold by up to 200 ps. The shift constraints
# make the paths into scan flops' D pins false (with scan_en at 1 a scan flop
# loads SI), so the repair mends the chains, the scan enable and the clock
# gates' enables; repairing the D pins too had put thousands of delay cells on
# functional paths at the top (6,256 there, and 1,493 in the tile). It runs in a
# session of its own because the constraints of one mode can't be replaced by
# another's in a session. The margin is the block's shift_hold_margin (ps), 4
# where its setup sets none.
repair_timing -hold -hold_margin [block_setting shift_hold_margin 4]
legalise
check_placement -verbose
global_connect

save_stage hold_shift
estimate_parasitics -placement
report_stage hold_shift
