{
  "top": "melaka_acq",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/sync_cell.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/lockup_latch.v",
    "rtl/lib/sbuf_sram.v",
    "rtl/lib/sum_sram.v",
    "rtl/tile/job_ctrl.v",
    "rtl/tile/carrier_nco.v",
    "rtl/tile/code_gen.v",
    "rtl/tile/corr_group.v",
    "rtl/tile/corr_array.v",
    "rtl/tile/dump_mag.v",
    "rtl/tile/sum_rmw.v",
    "rtl/tile/sum_access.v",
    "rtl/tile/max_search.v",
    "rtl/tile/corr_tile.v",
    "rtl/top/adc_capture.v",
    "rtl/top/agc.v",
    "rtl/top/apb_regs.v",
    "rtl/top/capture_ctrl.v",
    "rtl/top/channelizer.v",
    "rtl/top/channelizer_coeff_rom.v",
    "rtl/top/channelizer_dft.v",
    "rtl/top/channelizer_filter.v",
    "rtl/top/channelizer_history.v",
    "rtl/top/channelizer_line.v",
    "rtl/top/channelizer_twiddle_rom.v",
    "rtl/top/peak_select.v",
    "rtl/top/read_server.v",
    "rtl/top/reg_file.v",
    "rtl/top/requant.v",
    "rtl/top/result_queue.v",
    "rtl/top/sample_buffer.v",
    "rtl/top/sbuf_port.v",
    "rtl/top/scheduler.v",
    "rtl/top/time_base.v",
    "rtl/top/melaka_acq.v",
    "rtl/adc/fe_adc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "melaka_acq_tb",
    "files": [
      "tb/melaka_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/scene_a",
      "tests/cases/top_workload",
      "tests/cases/top_slots",
      "tests/cases/top_link",
      "tests/cases/top_resets",
      "tests/cases/top_regs",
      "tests/cases/top_modes"
    ],
    "plusargs": [
      "+test=workload +agc_edge=12",
      "+test=slots",
      "+test=link +adc_scale=64 +agc_edge=12",
      "+test=resets",
      "+test=regs +scene=tests/cases/top_regs/adc.hex +agc_edge=12",
      "+test=modes +adc_scale=64"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fe_adc",
    "corr_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/melaka_acq/config.mk",
    "sdc": [
      "constraints/melaka_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
