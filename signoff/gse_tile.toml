include = ["signoff/gse_tile.limits.toml", "signoff/gse_tile.$load.toml"]
name = "gse_tile-$load"
design = "designs/gse_tile.json"

# LOAD
# The functional workload by default; -D load=shift gives the shift-load variant.
[vars]
load = "func"

[files]
synth = "build/gse_tile/synth.v"
odb = "build/gse_tile/final.odb"
gds = "build/gse_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gse_tile.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gse_tile.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse_tile.shift.sdc"]

# PORT BUDGETS
# Derived from the top's paths in the specification, section Timing budgets.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# bank responses, from the one-entry slices at the south edge
[[timing.port]]
name = ["vec_valid", "vec_last", "vec_query", "vec_data*", "adj_valid", "adj_last", "adj_mask*", "adj_data*"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["vec_ready", "adj_ready"]
output_ns = [0.0, 0.60]

# bank requests
[[timing.port]]
name = ["vec_req_valid", "vec_req_vertex*", "adj_req_valid", "adj_req_vertex*"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["vec_req_ready", "adj_req_ready"]
input_ns = [0.0, 0.50]

# walk steps in, home bound and the core reset, from the spine
[[timing.port]]
name = ["msg_in_valid", "msg_in_data*", "home_bound*", "core_rst_n"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["msg_in_ready"]
output_ns = [0.0, 0.60]

# walk steps and candidates out, to the spine
[[timing.port]]
name = ["msg_out_valid", "msg_out_data*", "cand_valid", "cand_data*", "tile_idle"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["msg_out_ready", "cand_ready"]
input_ns = [0.0, 0.35]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan, against the tile's own shift phase
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
