{
  "top": "corr_tile",
  "files": [
    "rtl/lib/clock_gate.v",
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
    "rtl/tile/corr_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.547,
      "target_ns": 8.547
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_tile_tb",
    "files": [
      "tb/corr_tile_checker.sv",
      "tb/corr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_smoke",
      "tests/cases/tile_workload",
      "tests/cases/tile_slots",
      "tests/cases/tile_edges",
      "tests/cases/tile_backpressure",
      "tests/cases/tile_late",
      "tests/cases/tile_reset",
      "tests/cases/tile_random"
    ],
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=workload +seed=2",
      "+test=slots +seed=3",
      "+test=edges +seed=4",
      "+test=backpressure +seed=5",
      "+test=late +seed=6",
      "+test=reset +seed=7",
      "+test=random +seed=8",
      "+test=stall +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_tile/config.mk",
    "sdc": [
      "constraints/corr_tile_func.sdc"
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
