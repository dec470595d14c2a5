include = ["signoff/lakeshore_gse.limits.toml", "signoff/lakeshore_gse.$load.toml"]
name = "lakeshore_gse-$load"
design = "designs/lakeshore_gse.json"
patience = 4

# LOAD
# The functional workload by default; -D load=shift gives the shift-load variant.
[vars]
load = "func"

[files]
synth = "build/lakeshore_gse/synth.v"
odb = "build/lakeshore_gse/final.odb"
gds = "build/lakeshore_gse/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lakeshore_gse.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lakeshore_gse.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lakeshore_gse.shift.sdc"]

# HARDENED TILE
[[macro]]
name = "gse_tile"
