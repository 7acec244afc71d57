{
  "top": "aswan_cqc",
  "files": [
    "rtl/cqc_pkg.sv",
    "rtl/aswan_cqc.sv",
    "rtl/cqc_apb.sv",
    "rtl/cqc_clock_gate.sv",
    "rtl/cqc_coalesce.sv",
    "rtl/cqc_context.sv",
    "rtl/cqc_drain.sv",
    "rtl/cqc_event.sv",
    "rtl/cqc_fill.sv",
    "rtl/cqc_ingress.sv",
    "rtl/cqc_lookup.sv",
    "rtl/cqc_order.sv",
    "rtl/cqc_regs.sv",
    "rtl/cqc_reset_sync.sv",
    "rtl/cqc_sram_data.sv",
    "rtl/cqc_sram_dynamic.sv",
    "rtl/cqc_sram_slot_addr.sv",
    "rtl/cqc_sram_static.sv",
    "rtl/cqc_sram_tag.sv",
    "rtl/cqc_sync.sv",
    "rtl/cqc_timer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aswan_cqc_tb",
    "files": [
      "tb/macros/macro_trace_pkg.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram7_64x28.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_32x46.sv",
      "tb/cqc_model_pkg.sv",
      "tb/aswan_cqc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=miss",
      "+test=arm",
      "+test=overflow",
      "+test=backpressure",
      "+test=berror",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=many_cqs",
      "+test=context_change"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/cqc_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completions_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
