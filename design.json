{
  "top": "htb",
  "files": [
    "rtl/htb.sv",
    "rtl/htb_ahb.sv",
    "rtl/htb_clock_gate.sv",
    "rtl/htb_config.sv",
    "rtl/htb_egress.sv",
    "rtl/htb_ingress.sv",
    "rtl/htb_meter.sv",
    "rtl/htb_queue.sv",
    "rtl/htb_release.sv",
    "rtl/htb_reset_sync.sv",
    "rtl/htb_search.sv",
    "rtl/htb_shaper.sv",
    "rtl/htb_sram.sv",
    "rtl/htb_sync.sv",
    "rtl/htb_timers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htb_tb",
    "files": [
      "tb/sram_model.sv",
      "tb/htb_model.sv",
      "tb/htb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=meter",
      "+test=admission",
      "+test=priority",
      "+test=backpressure",
      "+test=config",
      "+test=wrap",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_crossing",
      "+test=reset_both +seed=2",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/htb_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
