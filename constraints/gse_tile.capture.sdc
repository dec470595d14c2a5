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
# The chip drives scan_in and samples scan_out on scan_clk only in shift mode.
# Here the chains' first and last flops run on the functional clocks and the
# scan clock is stopped, so the paths between scan_clk and those clocks are
# crossings of clocks that never run together. One shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk ring_clk}]
# The same bound from the functional clocks to scan_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {core_clk ring_clk}] -to [get_clocks scan_clk]
# Hold has no meaning between clocks that never run together.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk ring_clk}]
# As above, from the functional clocks to scan_clk.
set_false_path -hold -from [get_clocks {core_clk ring_clk}] -to [get_clocks scan_clk]
