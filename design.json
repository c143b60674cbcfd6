{
  "top": "dsctx",
  "files": [
    "rtl/dsctx.sv",
    "rtl/dsctx_ahb.sv",
    "rtl/dsctx_clock_gate.sv",
    "rtl/dsctx_clock_mux.sv",
    "rtl/dsctx_clocks.sv",
    "rtl/dsctx_config.sv",
    "rtl/dsctx_demux.sv",
    "rtl/dsctx_filter.sv",
    "rtl/dsctx_ifft.sv",
    "rtl/dsctx_ingress.sv",
    "rtl/dsctx_lane.sv",
    "rtl/dsctx_reset_sync.sv",
    "rtl/dsctx_sequencer.sv",
    "rtl/dsctx_sram_64x21.sv",
    "rtl/dsctx_sram_64x28.sv",
    "rtl/dsctx_sync.sv",
    "rtl/dsctx_transpose.sv",
    "rtl/dsctx_vector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "dsctx_tb",
    "files": [
      "tb/dsctx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=bitload",
      "+test=commit",
      "+test=tables",
      "+test=ingress",
      "+test=ahb",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=restart",
      "+test=status",
      "+test=profile_flags",
      "+test=commit_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsctx_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
