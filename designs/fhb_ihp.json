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
    "rtl/ihp/fhb_sram.sv",
    "rtl/ihp/fhb_clock_gate.sv",
    "rtl/fhb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fhb_tb",
    "files": ["tb/fhb_tb.sv"],
    "inc": [],
    "data": ["tests/cases/fhb"],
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
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/synth/ihp-sg13g2.tcl", "sdc": ["constraints/fhb_ihp_func.sdc"]},
  "goal": {"figure": "synth_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Tutorial on High-Level Synthesis"]}
}
