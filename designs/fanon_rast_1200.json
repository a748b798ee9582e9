{
  "top": "fanon_rast",
  "files": [
    "rtl/common/accum_ram.v",
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sync_2ff.v",
    "rtl/lane/rast_clip_stage.v",
    "rtl/lane/rast_lane.v",
    "rtl/lane/rast_shoelace.v",
    "rtl/top/accum_buffer.v",
    "rtl/top/ahb_regs.v",
    "rtl/top/blend_unit.v",
    "rtl/top/clk_status.v",
    "rtl/top/color_table.v",
    "rtl/top/config_receiver.v",
    "rtl/top/fanon_rast.v",
    "rtl/top/resolve_unit.v",
    "rtl/top/slope_recip.v",
    "rtl/top/tile_dispatch.v",
    "rtl/top/tri_ingress.v"
  ],
  "inc": [],
  "defines": [
    "FANON_GRADE_1200=1"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fanon_rast_tb",
    "files": [
      "tests/top/fanon_rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_clearcolor_in.hex",
      "tests/cases/top_clearcolor_out.hex",
      "tests/cases/top_emptylast_in.hex",
      "tests/cases/top_emptylast_out.hex",
      "tests/cases/top_hazard_in.hex",
      "tests/cases/top_hazard_out.hex",
      "tests/cases/top_lanes12_in.hex",
      "tests/cases/top_lanes12_out.hex",
      "tests/cases/top_lanes14_in.hex",
      "tests/cases/top_lanes14_out.hex",
      "tests/cases/top_onegroup_in.hex",
      "tests/cases/top_onegroup_out.hex",
      "tests/cases/top_random_in.hex",
      "tests/cases/top_random_out.hex",
      "tests/cases/top_workload_in.hex",
      "tests/cases/top_workload_out.hex",
      "tests/cases/top_zerocov_in.hex",
      "tests/cases/top_zerocov_out.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazard +seed=2",
      "+test=zerocov +seed=3",
      "+test=clearcolor +seed=4",
      "+test=emptylast +seed=5",
      "+test=onegroup +seed=6",
      "+test=random +seed=7",
      "+test=reset_compute +seed=8",
      "+test=reset_fabric +seed=9",
      "+test=reset_min +seed=10",
      "+test=malformed +seed=11",
      "+test=registers,idle,reset_lastbeat +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fanon_model.py",
  "macros": [
    "fakeregfile_64x64",
    "rast_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fanon_rast_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
