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
  "bench": {
    "top": "gse_tile_tb",
    "files": ["tb/gse_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/gse_tile"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=compare",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=deep_lists",
      "+test=home_bound",
      "+test=filter"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_cycles_per_distance", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
