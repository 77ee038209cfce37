{
  "top": "rre",
  "files": [
    "rtl/rre_sync.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_sram_256x256.sv",
    "rtl/rre_sram_256x64.sv",
    "rtl/rre_rf_128x64.sv",
    "rtl/rre_ecc_encode.sv",
    "rtl/rre_ecc_decode.sv",
    "rtl/rre_rotate.sv",
    "rtl/rre_header.sv",
    "rtl/rre_staging.sv",
    "rtl/rre_context.sv",
    "rtl/rre_release.sv",
    "rtl/rre_intake.sv",
    "rtl/rre_segmenter.sv",
    "rtl/rre_tag_state.sv",
    "rtl/rre_ingress.sv",
    "rtl/rre_regs.sv",
    "rtl/rre_reg_port.sv",
    "rtl/rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rre_tb",
    "files": [
      "tb/rre_ref_model.sv",
      "tb/rre_host_model.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=poison",
      "+test=ecc",
      "+test=registers",
      "+test=reset_traffic +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_handshake +verilator+rand+reset+2 +verilator+seed+5",
      "+test=short_packets",
      "+test=tags",
      "+test=workload_1p3us"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rre_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/rre_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
