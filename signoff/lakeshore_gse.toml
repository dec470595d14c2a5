include = "signoff/lakeshore_gse.limits.toml"
design = "designs/lakeshore_gse.json"
patience = 4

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
