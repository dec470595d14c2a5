source constraints/lakeshore_gse.clocks.sdc
source constraints/lakeshore_gse.margins.sdc

# MODE
# Functional mode: test mode off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low, so both clock multiplexers pass core_clk and ring_clk.
set_case_analysis 0 [get_ports scan_en]
set core_registers core_clk
set ring_registers ring_clk

source constraints/lakeshore_gse.budgets.sdc
source constraints/lakeshore_gse.crossings.sdc
