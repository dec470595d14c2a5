{
  "top": "gse_tile",
  "files": ["rtl/gse_pkg.sv", "rtl/gse_tile.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/gse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_cycles_per_distance", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
