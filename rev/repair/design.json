{
  "top": "glasseye_ldc",
  "files": [
    "build/repair/src/rtl/clock_gate.sv",
    "build/repair/src/rtl/sync_2ff.sv",
    "build/repair/src/rtl/reset_sync.sv",
    "build/repair/src/rtl/ray_ram.sv",
    "build/repair/src/rtl/window_ram.sv",
    "build/repair/src/rtl/reset_copy.sv",
    "build/repair/src/rtl/gray_sync.sv",
    "build/repair/src/rtl/async_fifo.sv",
    "build/repair/src/rtl/ring_framer.sv",
    "build/repair/src/rtl/ring_node.sv",
    "build/repair/src/rtl/register_file.sv",
    "build/repair/src/rtl/mbist_comparator.sv",
    "build/repair/src/rtl/mbist_controller.sv",
    "build/repair/src/rtl/reciprocal.sv",
    "build/repair/src/rtl/projector.sv",
    "build/repair/src/rtl/pixel_input.sv",
    "build/repair/src/rtl/ray_interpolator.sv",
    "build/repair/src/rtl/point_converter.sv",
    "build/repair/src/rtl/point_output.sv",
    "build/repair/src/rtl/point_path.sv",
    "build/repair/src/rtl/window_sweep.sv",
    "build/repair/src/rtl/window_bank_port.sv",
    "build/repair/src/rtl/window_slots.sv",
    "build/repair/src/rtl/splat_engine.sv",
    "build/repair/src/rtl/drain_clear_queue.sv",
    "build/repair/src/rtl/drain_fill.sv",
    "build/repair/src/rtl/drain_engine.sv",
    "build/repair/src/rtl/window_unit.sv",
    "build/repair/src/rtl/glasseye_ldc.sv"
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
      "build/repair/src/tb/ring_agent.sv",
      "build/repair/src/tb/glasseye_ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/repair/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/repair/src/tests/cases",
      "+test=backpressure +seed=3 +cases=build/repair/src/tests/cases",
      "+test=backpressure +seed=8 +cases=build/repair/src/tests/cases",
      "+test=backpressure +seed=14 +cases=build/repair/src/tests/cases",
      "+test=core_reset,ring_reset +cases=build/repair/src/tests/cases",
      "+test=bank_pressure,fill_disable_switch,one_word_run,clear_backlog +cases=build/repair/src/tests/cases",
      "+test=registers,fill_disable_register +cases=build/repair/src/tests/cases",
      "+test=markers,early_sof,d_change,grid_reload,fill_disable +cases=build/repair/src/tests/cases",
      "+test=bist,shift_assertions,scan_reset_bypass +cases=build/repair/src/tests/cases",
      "+test=bist_inject +seed=5 +cases=build/repair/src/tests/cases",
      "+test=near_range,near_edges,near_backpressure,near_short_line +seed=7 +cases=build/repair/src/tests/cases",
      "+test=row_start_idle,row_start_backlog,bank_hold,min_range_sof,row_margin +cases=build/repair/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/repair/src/model/glasseye_model.py",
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
