source constraints/lakeshore_gse.clocks.sdc
source constraints/lakeshore_gse.margins.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The port budgets are left out, so every path from or to a port is unconstrained.
source constraints/lakeshore_gse.crossings.sdc
