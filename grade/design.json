{
  "top": "hdm",
  "files": [
    "build/grade/src/rtl/hdm_sram.sv",
    "build/grade/src/rtl/hdm_clock_gate.sv",
    "build/grade/src/rtl/hdm_sync.sv",
    "build/grade/src/rtl/hdm_reset_sync.sv",
    "build/grade/src/rtl/hdm_sine_table.sv",
    "build/grade/src/rtl/hdm_ingest.sv",
    "build/grade/src/rtl/hdm_trace_store.sv",
    "build/grade/src/rtl/hdm_sequencer.sv",
    "build/grade/src/rtl/hdm_broadcast.sv",
    "build/grade/src/rtl/hdm_lane.sv",
    "build/grade/src/rtl/hdm_state_store.sv",
    "build/grade/src/rtl/hdm_arctan.sv",
    "build/grade/src/rtl/hdm_async_fifo.sv",
    "build/grade/src/rtl/hdm_framer.sv",
    "build/grade/src/rtl/hdm_raw_pipe.sv",
    "build/grade/src/rtl/hdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdm_tb",
    "files": [
      "build/eco/src/tb/hdm_stream_checker.sv",
      "build/eco/src/tb/hdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=7.142",
      "+test=backpressure +seed=1 +period_ns=7.142",
      "+test=backpressure +seed=2 +period_ns=7.142",
      "+test=config +period_ns=7.142",
      "+test=limits +period_ns=7.142",
      "+test=malformed +period_ns=7.142",
      "+test=saturation +period_ns=7.142",
      "+test=stale +period_ns=7.142",
      "+test=core_reset +period_ns=7.142",
      "+test=fabric_reset +period_ns=7.142",
      "+test=reset_length +seed=1 +period_ns=7.142",
      "+test=raw_pipe +period_ns=7.142"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/hdm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hdm-140_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
