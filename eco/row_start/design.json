{
  "top": "glasseye_ldc",
  "files": [
    "build/eco/row_start/src/rtl/clock_gate.sv",
    "build/eco/row_start/src/rtl/sync_2ff.sv",
    "build/eco/row_start/src/rtl/reset_sync.sv",
    "build/eco/row_start/src/rtl/ray_ram.sv",
    "build/eco/row_start/src/rtl/window_ram.sv",
    "build/eco/row_start/src/rtl/reset_copy.sv",
    "build/eco/row_start/src/rtl/gray_sync.sv",
    "build/eco/row_start/src/rtl/async_fifo.sv",
    "build/eco/row_start/src/rtl/ring_framer.sv",
    "build/eco/row_start/src/rtl/ring_node.sv",
    "build/eco/row_start/src/rtl/register_file.sv",
    "build/eco/row_start/src/rtl/mbist_comparator.sv",
    "build/eco/row_start/src/rtl/mbist_controller.sv",
    "build/eco/row_start/src/rtl/reciprocal.sv",
    "build/eco/row_start/src/rtl/projector.sv",
    "build/eco/row_start/src/rtl/pixel_input.sv",
    "build/eco/row_start/src/rtl/ray_interpolator.sv",
    "build/eco/row_start/src/rtl/point_converter.sv",
    "build/eco/row_start/src/rtl/point_output.sv",
    "build/eco/row_start/src/rtl/point_path.sv",
    "build/eco/row_start/src/rtl/window_sweep.sv",
    "build/eco/row_start/src/rtl/window_bank_port.sv",
    "build/eco/row_start/src/rtl/window_slots.sv",
    "build/eco/row_start/src/rtl/splat_engine.sv",
    "build/eco/row_start/src/rtl/drain_clear_queue.sv",
    "build/eco/row_start/src/rtl/drain_fill.sv",
    "build/eco/row_start/src/rtl/drain_engine.sv",
    "build/eco/row_start/src/rtl/window_unit.sv",
    "build/eco/row_start/src/rtl/glasseye_ldc.sv"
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
      "build/eco/row_start/src/tb/ring_agent.sv",
      "build/eco/row_start/src/tb/glasseye_ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/row_start/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/eco/row_start/src/tests/cases",
      "+test=backpressure +seed=3 +cases=build/eco/row_start/src/tests/cases",
      "+test=backpressure +seed=8 +cases=build/eco/row_start/src/tests/cases",
      "+test=backpressure +seed=14 +cases=build/eco/row_start/src/tests/cases",
      "+test=core_reset,ring_reset +cases=build/eco/row_start/src/tests/cases",
      "+test=bank_pressure +cases=build/eco/row_start/src/tests/cases",
      "+test=registers +cases=build/eco/row_start/src/tests/cases",
      "+test=markers,early_sof,d_change,grid_reload +cases=build/eco/row_start/src/tests/cases",
      "+test=bist +cases=build/eco/row_start/src/tests/cases",
      "+test=bist_inject +seed=5 +cases=build/eco/row_start/src/tests/cases",
      "+test=near_range,near_edges,near_backpressure,near_short_line +seed=7 +cases=build/eco/row_start/src/tests/cases",
      "+test=row_start_idle,row_start_backlog,bank_hold,min_range_sof,row_margin +cases=build/eco/row_start/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/row_start/src/model/glasseye_model.py",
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
