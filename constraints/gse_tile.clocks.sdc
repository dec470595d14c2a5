# CLOCKS
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
