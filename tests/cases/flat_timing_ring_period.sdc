source constraints/lakeshore_gse.func.sdc

# A ring period of 200 ps, below the ring ports' own 4.5 ns budget, so flat
# timing must fail setup in the ring_clk group on any netlist.
create_clock -name ring_clk -period 200 [get_ports ring_clk]
