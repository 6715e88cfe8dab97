{
  "top": "fctx_top",
  "files": [
    "rtl/fctx_sync.sv",
    "rtl/fctx_gray_sync.sv",
    "rtl/fctx_clock_gate.sv",
    "rtl/fctx_clock_mux.sv",
    "rtl/fctx_reset_sync.sv",
    "rtl/fctx_occ.sv",
    "rtl/fctx_sram_128x64.sv",
    "rtl/fctx_crc32.sv",
    "rtl/fctx_ingress.sv",
    "rtl/fctx_queue.sv",
    "rtl/fctx_sched.sv",
    "rtl/fctx_encoder.sv",
    "rtl/fctx_prim.sv",
    "rtl/fctx_recovery.sv",
    "rtl/fctx_counters.sv",
    "rtl/fctx_reg_slave.sv",
    "rtl/fctx_fabric_regs.sv",
    "rtl/fctx_line_regs.sv",
    "rtl/fctx_port.sv",
    "rtl/fctx_regs.sv",
    "rtl/fctx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk",
      "period_ns": 1.107,
      "target_ns": 1.107
    },
    {
      "port": "mclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "frst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fctx_tb",
    "files": [
      "tb/fctx_ref_pkg.sv",
      "tb/fctx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_frames",
      "+test=credit",
      "+test=recovery",
      "+test=delimiters",
      "+test=pcs_pacing",
      "+test=registers",
      "+test=reset_fabric",
      "+test=reset_line",
      "+test=reset_register",
      "+test=model_cases",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fctx_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fctx.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
