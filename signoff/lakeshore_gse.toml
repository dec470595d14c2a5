include = "signoff/lakeshore_gse.limits.toml"
design = "designs/lakeshore_gse.json"
