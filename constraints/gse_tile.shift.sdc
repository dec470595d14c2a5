source constraints/gse_tile.clocks.sdc
source constraints/gse_tile.margins.sdc

# MODE
# Scan shift: test mode on.
set_case_analysis 1 [get_ports test_mode]
# Scan enable high, so both clock multiplexers pass scan_clk and every register
# of the tile shifts on its phase.
set_case_analysis 1 [get_ports scan_en]
set core_registers scan_clk
set ring_registers scan_clk

# FUNCTIONAL DATA
# With scan_en held at 1 every scan flop loads its SI pin: the cell's next
# state is SE & SI | !SE & D, and the scan chain check finds the SE pin of every
# scan flop on scan_en without an inversion. A scan flop's D pin is therefore
# not sampled in this mode, and the paths that end on one are false here. The
# timer keeps them otherwise, since the cell's setup and hold arcs on D include
# one without a condition on SE; repairing their hold in this mode put delay
# cells on functional paths. The scan shift simulation, which shifts every
# chain with the functional inputs at random, reads no wrong bit. A reset
# synchroniser's first stage is left out: its D pin takes the reset port alone,
# which keeps its bound that way (a false path from the clocks instead made
# every timing update many times slower).
set shift_data_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"] {
  if {![string match {*reset_sync*first_stage*} [get_full_name $pin]]} {
    lappend shift_data_pins $pin
  }
}
set_false_path -to $shift_data_pins

source constraints/gse_tile.budgets.sdc
