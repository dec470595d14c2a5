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

source constraints/gse_tile.budgets.sdc
