{
  "top": "rast_lane",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/lane/rast_clip_stage.v",
    "rtl/lane/rast_shoelace.v",
    "rtl/lane/rast_lane.v"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rast_lane_tb",
    "files": [
      "tests/lane/rast_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_jobs.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=vectors",
      "+test=latency",
      "+test=stream",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fanon_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rast_lane_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
