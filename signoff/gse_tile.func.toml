# Functional load: the sustained distance workload.
[power]
mode = "func"
workload = "test=workload"
