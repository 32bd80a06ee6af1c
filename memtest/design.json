{
  "top": "hdm",
  "files": [
    "build/memtest/src/rtl/hdm_sram.sv",
    "build/memtest/src/rtl/hdm_clock_gate.sv",
    "build/memtest/src/rtl/hdm_sync.sv",
    "build/memtest/src/rtl/hdm_reset_sync.sv",
    "build/memtest/src/rtl/hdm_sine_table.sv",
    "build/memtest/src/rtl/hdm_ingest.sv",
    "build/memtest/src/rtl/hdm_memtest_collar.sv",
    "build/memtest/src/rtl/hdm_memtest.sv",
    "build/memtest/src/rtl/hdm_trace_store.sv",
    "build/memtest/src/rtl/hdm_sequencer.sv",
    "build/memtest/src/rtl/hdm_broadcast.sv",
    "build/memtest/src/rtl/hdm_lane.sv",
    "build/memtest/src/rtl/hdm_state_store.sv",
    "build/memtest/src/rtl/hdm_arctan.sv",
    "build/memtest/src/rtl/hdm_async_fifo.sv",
    "build/memtest/src/rtl/hdm_framer.sv",
    "build/memtest/src/rtl/hdm_raw_pipe.sv",
    "build/memtest/src/rtl/hdm_spare.sv",
    "build/memtest/src/rtl/hdm.sv"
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
      "build/memtest/src/tb/hdm_stream_checker.sv",
      "build/memtest/src/tb/hdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/memtest/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1 +mem_fault=coupling:3:300:5:1:12:9",
      "+test=backpressure +seed=2 +mem_fault=coupling:3:300:5:1:12:9",
      "+test=config +mem_fault=coupling:3:300:5:1:12:9",
      "+test=limits +mem_fault=transition:2:511:63:1",
      "+test=malformed +mem_fault=stuck:1:170:40:0",
      "+test=saturation +mem_fault=coupling:4:100:0:0:400:33",
      "+test=stale +mem_fault=coupling:7:243:4:1:243:9",
      "+test=core_reset +mem_fault=decoder:0:341:0:0:100:0",
      "+test=fabric_reset +mem_fault=mask:6:0:13:1",
      "+test=reset_length +seed=1 +mem_fault=stuck:5:460:9:1",
      "+test=raw_pipe"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/memtest/src/model/hdm_model.py",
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
