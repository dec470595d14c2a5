# Shift load: alternating patterns through every chain on the tile's shift phase.
[power]
mode = "shift"
workload = "test=shift"
# The window between the chains filling and the functional check that follows.
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
