# Clocks alone, for the cluster's timing model: no driving cell, since the model
# would count it into every arc, no derates, which the chip applies itself, and
# no case analysis, so the model keeps the arcs of every clock multiplexer input.
source constraints/lakeshore_gse.clocks.sdc
