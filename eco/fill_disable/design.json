{
  "top": "glasseye_ldc",
  "files": [
    "build/fill_disable/src/rtl/clock_gate.sv",
    "build/fill_disable/src/rtl/sync_2ff.sv",
    "build/fill_disable/src/rtl/reset_sync.sv",
    "build/fill_disable/src/rtl/ray_ram.sv",
    "build/fill_disable/src/rtl/window_ram.sv",
    "build/fill_disable/src/rtl/reset_copy.sv",
    "build/fill_disable/src/rtl/gray_sync.sv",
    "build/fill_disable/src/rtl/async_fifo.sv",
    "build/fill_disable/src/rtl/ring_framer.sv",
    "build/fill_disable/src/rtl/ring_node.sv",
    "build/fill_disable/src/rtl/register_file.sv",
    "build/fill_disable/src/rtl/mbist_comparator.sv",
    "build/fill_disable/src/rtl/mbist_controller.sv",
    "build/fill_disable/src/rtl/reciprocal.sv",
    "build/fill_disable/src/rtl/projector.sv",
    "build/fill_disable/src/rtl/pixel_input.sv",
    "build/fill_disable/src/rtl/ray_interpolator.sv",
    "build/fill_disable/src/rtl/point_converter.sv",
    "build/fill_disable/src/rtl/point_output.sv",
    "build/fill_disable/src/rtl/point_path.sv",
    "build/fill_disable/src/rtl/window_sweep.sv",
    "build/fill_disable/src/rtl/window_bank_port.sv",
    "build/fill_disable/src/rtl/window_slots.sv",
    "build/fill_disable/src/rtl/splat_engine.sv",
    "build/fill_disable/src/rtl/drain_clear_queue.sv",
    "build/fill_disable/src/rtl/drain_fill.sv",
    "build/fill_disable/src/rtl/drain_engine.sv",
    "build/fill_disable/src/rtl/window_unit.sv",
    "build/fill_disable/src/rtl/glasseye_ldc.sv"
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
      "build/fill_disable/src/tb/ring_agent.sv",
      "build/fill_disable/src/tb/glasseye_ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fill_disable/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/fill_disable/src/tests/cases",
      "+test=backpressure +seed=3 +cases=build/fill_disable/src/tests/cases",
      "+test=backpressure +seed=8 +cases=build/fill_disable/src/tests/cases",
      "+test=backpressure +seed=14 +cases=build/fill_disable/src/tests/cases",
      "+test=core_reset,ring_reset +cases=build/fill_disable/src/tests/cases",
      "+test=bank_pressure,fill_disable_switch +cases=build/fill_disable/src/tests/cases",
      "+test=registers,fill_disable_register +cases=build/fill_disable/src/tests/cases",
      "+test=markers,early_sof,d_change,grid_reload,fill_disable +cases=build/fill_disable/src/tests/cases",
      "+test=bist +cases=build/fill_disable/src/tests/cases",
      "+test=bist_inject +seed=5 +cases=build/fill_disable/src/tests/cases",
      "+test=near_range,near_edges,near_backpressure,near_short_line +seed=7 +cases=build/fill_disable/src/tests/cases",
      "+test=row_start_idle,row_start_backlog,bank_hold,min_range_sof,row_margin +cases=build/fill_disable/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fill_disable/src/model/glasseye_model.py",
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
