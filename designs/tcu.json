{
  "top": "tcu",
  "files": [
    "rtl/tcu_clock_gate.sv",
    "rtl/tcu_sram_256x128.sv",
    "rtl/tcu_sram_256x32.sv",
    "rtl/tcu_slice_fifo.sv",
    "rtl/tcu_slice_ingress.sv",
    "rtl/tcu_merge.sv",
    "rtl/tcu_pair_queue.sv",
    "rtl/tcu_mac.sv",
    "rtl/tcu_row_update.sv",
    "rtl/tcu_slice.sv",
    "rtl/tcu_sync.sv",
    "rtl/tcu_reset_sync.sv",
    "rtl/tcu_lockup_latch.sv",
    "rtl/tcu_top_skid.sv",
    "rtl/tcu_spine_reset.sv",
    "rtl/tcu_parent_stage.sv",
    "rtl/tcu_load_stage.sv",
    "rtl/tcu_read_stage.sv",
    "rtl/tcu_parent_broadcast.sv",
    "rtl/tcu_load_dist.sv",
    "rtl/tcu_tile_ctrl.sv",
    "rtl/tcu_readout.sv",
    "rtl/tcu_requant.sv",
    "rtl/tcu_out_stage.sv",
    "rtl/tcu_ring_node.sv",
    "rtl/tcu_cdc.sv",
    "rtl/tcu.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tcu_tb",
    "files": [
      "tb/tcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=saturate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=out_ready",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=reset_phase",
      "+test=config",
      "+test=workload",
      "+test=review"
    ]
  },
  "flow": {
    "config": "flow/tcu/config.mk",
    "sdc": [
      "constraints/tcu_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/tcu_model.py",
  "macros": [
    "tcu_slice",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
