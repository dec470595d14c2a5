source constraints/gse_tile.clocks.sdc
source constraints/gse_tile.margins.sdc

# VIEW
# The scan-enable view, which the project's own check and the flow read; it is
# no mode of the chip, and sign-off's three modes hold test_mode and scan_en
# constant. Here both ports are data: their 4 ns budget against scan_clk counts
# in setup to the next edge of scan_clk and in hold at the same edge, at every
# scan flop's SE pin, every clock gate's test enable and the reset bypass. The
# two clock multiplexers' selects are held at their own pins with the values of
# the shift setting, so every register is clocked by scan_clk. The test
# procedure changes either port only while the clocks are stopped (integration
# notes, section Capture), and the first capture edge comes no sooner than one
# shift period after the last shift edge, so one shift period after the edge
# that launches the port is the time it has at the latest.
source constraints/clock_mux_selects.tcl
hold_clock_mux_selects
set core_registers scan_clk
set ring_registers scan_clk

source constraints/gse_tile.budgets.sdc
