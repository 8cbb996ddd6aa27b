{
  "top": "glasseye_ldc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ray_ram.sv",
    "rtl/window_ram.sv",
    "rtl/reset_copy.sv",
    "rtl/gray_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/ring_framer.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/mbist_comparator.sv",
    "rtl/mbist_controller.sv",
    "rtl/reciprocal.sv",
    "rtl/projector.sv",
    "rtl/pixel_input.sv",
    "rtl/ray_interpolator.sv",
    "rtl/point_converter.sv",
    "rtl/point_output.sv",
    "rtl/point_path.sv",
    "rtl/window_sweep.sv",
    "rtl/window_bank_port.sv",
    "rtl/window_slots.sv",
    "rtl/splat_engine.sv",
    "rtl/drain_clear_queue.sv",
    "rtl/drain_fill.sv",
    "rtl/drain_engine.sv",
    "rtl/window_unit.sv",
    "rtl/glasseye_ldc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "glasseye_ldc_tb",
    "files": [
      "tb/ring_agent.sv",
      "tb/glasseye_ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bank_pressure",
      "+test=registers",
      "+test=markers",
      "+test=early_sof",
      "+test=d_change",
      "+test=grid_reload",
      "+test=bist",
      "+test=bist_inject +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/glasseye_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/glasseye_ldc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
