include = "signoff/gse_tile.limits.toml"
design = "designs/gse_tile.json"
