source constraints/lakeshore_gse.clocks.sdc
source constraints/lakeshore_gse.margins.sdc

# MODE
# Scan shift: test mode on.
set_case_analysis 1 [get_ports test_mode]
# Scan enable high, so every clock multiplexer passes its shift phase: the top
# shifts on scan_clk0 and each tile on its own phase.
set_case_analysis 1 [get_ports scan_en]
set core_registers scan_clk0
set ring_registers scan_clk0

source constraints/lakeshore_gse.budgets.sdc
