# Shift load: alternating patterns through every chain on the tile's shift phase.
[power]
mode = "shift"
workload = "test=shift"
