# Shift load: alternating patterns through every chain, four phases 2.5 ns apart.
[power]
mode = "shift"
workload = "test=shift"
