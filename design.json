{
  "top": "mignonette_eq",
  "files": [
    "rtl/branch_metric.v",
    "rtl/clock_gate.v",
    "rtl/complex_multiplier.v",
    "rtl/covariance_ring.v",
    "rtl/estimator.v",
    "rtl/factorizer.v",
    "rtl/handshake_receiver.v",
    "rtl/handshake_sender.v",
    "rtl/ingest.v",
    "rtl/mem_sp_256x48.v",
    "rtl/mem_sp_256x64.v",
    "rtl/mem_sp_64x64.v",
    "rtl/prefilter.v",
    "rtl/reciprocal_sqrt.v",
    "rtl/registers.v",
    "rtl/reset_sync.v",
    "rtl/state_unit.v",
    "rtl/sync_2ff.v",
    "rtl/traceback.v",
    "rtl/trellis.v",
    "rtl/whitener.v",
    "rtl/mignonette_eq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.41,
      "target_ns": 6.41
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mignonette_eq_tb",
    "files": [
      "tb/mignonette_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=backpressure",
      "+test=framing",
      "+test=limits",
      "+test=gmsk",
      "+test=metrics",
      "+test=loadchange",
      "+test=registers",
      "+test=resets",
      "+test=v1",
      "+test=v2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/equalizer.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
