{
  "top": "riverain_dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_numeric_pkg.sv",
    "rtl/dfe_ahb.sv",
    "rtl/dfe_cdc_config.sv",
    "rtl/dfe_cdc_handshake.sv",
    "rtl/dfe_cdc_reset.sv",
    "rtl/dfe_cdc_status.sv",
    "rtl/dfe_cdc_window.sv",
    "rtl/dfe_chest.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_ctrl.sv",
    "rtl/dfe_feedback.sv",
    "rtl/dfe_ingest.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_lane_seq.sv",
    "rtl/dfe_regs.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_softbit.sv",
    "rtl/dfe_solver.sv",
    "rtl/dfe_solver_fadd.sv",
    "rtl/dfe_solver_fix.sv",
    "rtl/dfe_solver_fmax.sv",
    "rtl/dfe_solver_fmul.sv",
    "rtl/dfe_solver_itof.sv",
    "rtl/dfe_solver_recip.sv",
    "rtl/dfe_solver_seq.sv",
    "rtl/dfe_sram_1024x8.sv",
    "rtl/dfe_sram_256x32.sv",
    "rtl/dfe_sram_512x32.sv",
    "rtl/dfe_sync2.sv",
    "rtl/riverain_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "hclk",
      "period_ns": 19.23,
      "target_ns": 19.23
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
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
    "top": "riverain_dfe_tb",
    "files": [
      "tb/riverain_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=backpressure",
      "+test=dsp_reset",
      "+test=ahb_reset",
      "+test=tsc_change",
      "+test=special",
      "+test=framing",
      "+test=regs",
      "+test=tsc_all"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
