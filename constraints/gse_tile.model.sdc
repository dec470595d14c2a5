# Clocks alone, for the tile's timing model: no driving cell, since the model
# would count it into every arc, no derates, which the top applies itself, and
# no case analysis, so the model keeps the arcs of both clock multiplexer inputs.
source constraints/gse_tile.clocks.sdc
