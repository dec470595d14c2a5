{
  "top": "lakeshore_gse",
  "files": ["rtl/gse_pkg.sv", "rtl/gse_tile.sv", "rtl/lakeshore_gse.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk0", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk1", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk2", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk3", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/gse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_distances_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
