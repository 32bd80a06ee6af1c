{
  "top": "hdm",
  "files": [
    "build/metal/src/rtl/hdm_sram.sv",
    "build/metal/src/rtl/hdm_clock_gate.sv",
    "build/metal/src/rtl/hdm_sync.sv",
    "build/metal/src/rtl/hdm_reset_sync.sv",
    "build/metal/src/rtl/hdm_sine_table.sv",
    "build/metal/src/rtl/hdm_ingest.sv",
    "build/metal/src/rtl/hdm_trace_store.sv",
    "build/metal/src/rtl/hdm_sequencer.sv",
    "build/metal/src/rtl/hdm_broadcast.sv",
    "build/metal/src/rtl/hdm_lane.sv",
    "build/metal/src/rtl/hdm_state_store.sv",
    "build/metal/src/rtl/hdm_arctan.sv",
    "build/metal/src/rtl/hdm_async_fifo.sv",
    "build/metal/src/rtl/hdm_framer.sv",
    "build/metal/src/rtl/hdm_raw_pipe.sv",
    "build/metal/src/rtl/hdm_spare.sv",
    "build/metal/src/rtl/hdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "build/metal/src/tb/hdm_stream_checker.sv",
      "build/metal/src/tb/hdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=config",
      "+test=limits",
      "+test=malformed",
      "+test=saturation",
      "+test=stale",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_length +seed=1",
      "+test=raw_pipe"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/hdm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hdm_func.sdc"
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
