{
  "top": "lakeshore_gse",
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
    "rtl/gse_tile.sv",
    "rtl/gse_link_fifo.sv",
    "rtl/gse_rr_arbiter.sv",
    "rtl/gse_crossbar.sv",
    "rtl/gse_cand_merge.sv",
    "rtl/gse_home_list.sv",
    "rtl/gse_home_queue.sv",
    "rtl/gse_bank_port.sv",
    "rtl/gse_query_bcast.sv",
    "rtl/gse_ctl_port.sv",
    "rtl/gse_reset_ctrl.sv",
    "rtl/lakeshore_gse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lakeshore_gse_tb",
    "files": [
      "tb/gse_tb_pkg.sv",
      "tb/gse_bank_model.sv",
      "tb/lakeshore_gse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_model.hex",
      "tests/cases/top_revisit.hex",
      "tests/cases/top_races.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bound_all",
      "+test=model",
      "+test=sequencer",
      "+test=revisit",
      "+test=core_reset",
      "+test=restart",
      "+test=ring_reset",
      "+test=stall_adj",
      "+test=backpressure",
      "+test=ring",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gse_model.py",
  "macros": [
    "gse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lakeshore_gse/setup.tcl",
    "sdc": [
      "constraints/lakeshore_gse.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_distances_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
