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

# SCAN CHAIN ENDS
# The chip drives scan_in and samples scan_out only in shift mode. Here the
# chains' first and last flops run on the functional clocks, so the setup
# checks between them and the scan_clk budgets at the ports are not timed. Hold
# stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
