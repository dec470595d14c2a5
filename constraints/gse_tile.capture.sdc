source constraints/gse_tile.clocks.sdc
source constraints/gse_tile.margins.sdc

# MODE
# Scan capture: test mode on, so resets come straight from the ports.
set_case_analysis 1 [get_ports test_mode]
# Scan enable low, so core registers capture on core_clk at speed and ring
# registers on ring_clk.
set_case_analysis 0 [get_ports scan_en]
set core_registers core_clk
set ring_registers ring_clk

source constraints/gse_tile.budgets.sdc
source constraints/gse_tile.crossings.sdc
