# CLOCKS
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# SHIFT PHASES
# Four phases 2.5 ns apart: the top and tiles 0 and 7 on the first, tiles 1 and 6
# on the second, tiles 2 and 5 on the third, tiles 3 and 4 on the fourth.
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]

# TILE CLOCK MULTIPLEXERS
# The tiles' timing model keeps the arcs of both inputs of each tile's clock
# multiplexers, since it is written without case analysis, so paths appear
# between a functional clock and a shift phase at every tile port. The two never
# run together. One shift period bounds these paths, which leaves the real check
# of each port to the clock that passes in the mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {core_clk ring_clk}] -to [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
# The same for paths from a shift phase to a functional clock.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}] -to [get_clocks {core_clk ring_clk}]
# Hold has no meaning between clocks that never run together.
set_false_path -hold -from [get_clocks {core_clk ring_clk}] -to [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
# As above, from a shift phase to a functional clock.
set_false_path -hold -from [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}] -to [get_clocks {core_clk ring_clk}]
