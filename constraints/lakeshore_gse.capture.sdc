source constraints/lakeshore_gse.clocks.sdc
source constraints/lakeshore_gse.margins.sdc

# MODE
# Scan capture: test mode on, so resets come straight from the ports.
set_case_analysis 1 [get_ports test_mode]
# Scan enable low, so core registers capture on core_clk at speed and ring
# registers on ring_clk.
set_case_analysis 0 [get_ports scan_en]
set core_registers core_clk
set ring_registers ring_clk

source constraints/lakeshore_gse.budgets.sdc
source constraints/lakeshore_gse.crossings.sdc
