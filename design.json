{
  "top": "vtu",
  "files": [
    "rtl/vtu_pkg.sv",
    "rtl/vtu_clock_gate.sv",
    "rtl/vtu_sram_256x128.sv",
    "rtl/vtu_sram_64x256.sv",
    "rtl/vtu_multiplier.sv",
    "rtl/vtu_divider.sv",
    "rtl/vtu_ray_setup.sv",
    "rtl/vtu_cell_exit.sv",
    "rtl/vtu_hit_unit.sv",
    "rtl/vtu_ray_store.sv",
    "rtl/vtu_lower_cache.sv",
    "rtl/vtu_leaf_cache.sv",
    "rtl/vtu_dda_lane.sv",
    "rtl/vtu_dda_engine.sv",
    "rtl/vtu_restart.sv",
    "rtl/vtu_descent_port.sv",
    "rtl/vtu_miss_unit.sv",
    "rtl/vtu_slice.sv",
    "rtl/vtu_reset_sync.sv",
    "rtl/vtu_clock_divider.sv",
    "rtl/vtu_ray_port.sv",
    "rtl/vtu_dispatch.sv",
    "rtl/vtu_hit_merge.sv",
    "rtl/vtu_root_table.sv",
    "rtl/vtu_upper_cache.sv",
    "rtl/vtu_node_fetch.sv",
    "rtl/vtu_registers.sv",
    "rtl/vtu_counters.sv",
    "rtl/vtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtu_tb",
    "files": [
      "tb/vtu_ref_pkg.sv",
      "tb/vtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traversal +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_axi +seed=3",
      "+test=reset_both +seed=4",
      "+test=backpressure +seed=5",
      "+test=root_table +seed=6",
      "+test=phase +seed=7",
      "+test=registers +seed=8",
      "+test=latency +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vtu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "vtu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vtu/setup.tcl",
    "sdc": [
      "constraints/vtu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_engine_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
