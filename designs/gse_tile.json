{
  "top": "gse_tile",
  "files": [
    "rtl/gse_pkg.sv",
    "rtl/gse_clock_gate.sv",
    "rtl/gse_clock_mux.sv",
    "rtl/gse_sync.sv",
    "rtl/gse_reset_sync.sv",
    "rtl/gse_ring_crossing.sv",
    "rtl/gse_ring_config_crossing.sv",
    "rtl/gse_ring_node.sv",
    "rtl/gse_msg_queue.sv",
    "rtl/gse_visited_filter.sv",
    "rtl/gse_expander.sv",
    "rtl/gse_neighbour_queue.sv",
    "rtl/gse_vector_fetch.sv",
    "rtl/gse_carry_save_adder.sv",
    "rtl/gse_adder_tree.sv",
    "rtl/gse_distance_lane.sv",
    "rtl/gse_distance_array.sv",
    "rtl/gse_candidate_filter.sv",
    "rtl/gse_tile.sv"
  ],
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
      "+test=filter",
      "+test=capture",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/gse_tile/setup.tcl", "sdc": ["constraints/gse_tile.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_distance", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
