# RING AND CORE CROSSINGS
# Configuration words cross from ring_clk by a toggle handshake with a two-stage
# synchroniser and held data. One core period bounds the toggle and the data, so
# the data has settled before the synchronised toggle is seen.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Status words and the core reset report cross the other way with the same scheme
# and the same bound.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold has no meaning here; the synchronisers
# resolve any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# As above, for status words and the reset report.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
