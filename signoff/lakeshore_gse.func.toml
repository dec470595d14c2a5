# Functional load: the sustained distance workload with all tiles busy.
[power]
mode = "func"
workload = "test=workload"
