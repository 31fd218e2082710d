{
  "top": "ibc_search",
  "files": [
    "rtl/ibc_sync.sv",
    "rtl/ibc_reset_sync.sv",
    "rtl/ibc_clock_gate.sv",
    "rtl/ibc_sram_256x256.sv",
    "rtl/ibc_sram_2048x39.sv",
    "rtl/ibc_ring.sv",
    "rtl/ibc_window_writer.sv",
    "rtl/ibc_window.sv",
    "rtl/ibc_source_buffer.sv",
    "rtl/ibc_hash.sv",
    "rtl/ibc_validity.sv",
    "rtl/ibc_candgen.sv",
    "rtl/ibc_align.sv",
    "rtl/ibc_sad_lane.sv",
    "rtl/ibc_result.sv",
    "rtl/ibc_search.sv"
  ],
  "defines": {
    "IBC_REVISION_B": 1,
    "IBC_LOW_POWER": 1,
    "IBC_LANES": 4
  },
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ibc_search_tb",
    "files": [
      "tb/ibc_model.sv",
      "tb/ibc_search_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=widths",
      "+test=tiles",
      "+test=directed,budget",
      "+test=lags",
      "+test=ring",
      "+test=resets",
      "+test=backpressure +seed=2",
      "+test=tiles +seed=3",
      "+test=ring +seed=4",
      "+test=resets,status +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ibc_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ibc_search.sdc"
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
