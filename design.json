{
  "top": "rampion_ctx",
  "files": [
    "rtl/ctx_allocator.sv",
    "rtl/ctx_bist.sv",
    "rtl/ctx_clock_gate.sv",
    "rtl/ctx_clock_mux.sv",
    "rtl/ctx_compressor.sv",
    "rtl/ctx_directory.sv",
    "rtl/ctx_fill_buffer.sv",
    "rtl/ctx_fill_tracker.sv",
    "rtl/ctx_install.sv",
    "rtl/ctx_log.sv",
    "rtl/ctx_lookup_pipe.sv",
    "rtl/ctx_miss_queue.sv",
    "rtl/ctx_passthrough.sv",
    "rtl/ctx_prefetch.sv",
    "rtl/ctx_regfile.sv",
    "rtl/ctx_reset_sync.sv",
    "rtl/ctx_response_queue.sv",
    "rtl/ctx_ring_node.sv",
    "rtl/ctx_skid.sv",
    "rtl/ctx_spill.sv",
    "rtl/ctx_sram_256x128.sv",
    "rtl/ctx_sram_256x32.sv",
    "rtl/ctx_store.sv",
    "rtl/ctx_sync.sv",
    "rtl/ctx_unpacker.sv",
    "rtl/ctx_update_pipe.sv",
    "rtl/rampion_ctx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rampion_ctx_tb",
    "files": [
      "tb/ctx_model.sv",
      "tb/rampion_ctx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=miss",
      "+test=install",
      "+test=reserved",
      "+test=prefetch",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=flush",
      "+test=bist +sram_fault=store_c2_h1",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ctx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
