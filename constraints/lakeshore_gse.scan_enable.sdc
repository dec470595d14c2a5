source constraints/lakeshore_gse.clocks.sdc
source constraints/lakeshore_gse.margins.sdc

# VIEW
# The scan-enable view, which the project's own check and the flow read; it is
# no mode of the chip, and sign-off's three modes hold test_mode and scan_en
# constant. Here both ports are data: their 4 ns budget counts in setup to the
# next edge of each partition's phase and in hold at the same edge, at every
# scan flop's SE pin, every clock gate's test enable, the reset bypass and each
# tile's two pins. The clock multiplexers' selects of the top and of the tiles
# (where a tile enters as its netlist) are held at their own pins with the
# values of the shift setting, so every register is clocked by its partition's
# phase. The test procedure changes either port only while the clocks are
# stopped (integration notes, section Capture), and the first capture edge comes
# no sooner than one shift period after the last shift edge.
source constraints/clock_mux_selects.tcl
hold_clock_mux_selects
set core_registers scan_clk0
set ring_registers scan_clk0

source constraints/lakeshore_gse.budgets.sdc

# PHASES
# Each partition takes the two ports on its own phase, since they change only
# while every phase is stopped: the budget counts from that phase's edge for
# the tiles on phases 1 to 3, as for their scan_in pins, and the relation
# between two phases, which never clock a change of either port, is not timed.
foreach phase {scan_clk1 scan_clk2 scan_clk3} {
  set_input_delay {*}[at_mean_arrival $phase] -max 4000 -add_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}[at_mean_arrival $phase] -min 0 -add_delay [get_ports {scan_en test_mode}]
}
# Paths launched on one phase into registers of another; the view times the
# two ports alone, and the three modes time every other path.
foreach launch {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  foreach capture {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
