{
  "top": "fhb",
  "files": [
    "rtl/fhb_pkg.sv",
    "rtl/fhb_sync.sv",
    "rtl/fhb_reset_sync.sv",
    "rtl/fhb_ingress.sv",
    "rtl/fhb_bank_arb.sv",
    "rtl/fhb_read_xbar.sv",
    "rtl/fhb_stream_fifo.sv",
    "rtl/fhb_align.sv",
    "rtl/fhb_hbi*.sv",
    "rtl/fhb_apb.sv",
    "rtl/fhb_regs.sv",
    "rtl/fhb_pass.sv",
    "rtl/sky130/fhb_sram.sv",
    "rtl/sky130/fhb_clock_gate.sv",
    "rtl/fhb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "fhb_tb",
    "files": [
      "tb/fhb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fhb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ticks",
      "+test=headers",
      "+test=registers",
      "+test=resets",
      "+test=underrun",
      "+test=apb_resets",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fhb_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/fhb/setup.tcl",
    "sdc": [
      "constraints/fhb_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Tutorial on High-Level Synthesis"
    ]
  }
}