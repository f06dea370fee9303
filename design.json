{
  "top": "brora_dpd",
  "files": [
    "rtl/brora_pkg.sv",
    "rtl/brora_sync.sv",
    "rtl/brora_reset_sync.sv",
    "rtl/brora_clock_gate.sv",
    "rtl/brora_clock_mux.sv",
    "rtl/brora_clock_or.sv",
    "rtl/brora_clock_ctrl.sv",
    "rtl/brora_sram_256x128.sv",
    "rtl/brora_sram_128x64.sv",
    "rtl/brora_tie.sv",
    "rtl/brora_stream_lane.sv",
    "rtl/brora_stream.sv",
    "rtl/brora_coef_bank.sv",
    "rtl/brora_ref_capture.sv",
    "rtl/brora_bank_xbar.sv",
    "rtl/brora_obs_capture.sv",
    "rtl/brora_corr_lane.sv",
    "rtl/brora_ls_csa.sv",
    "rtl/brora_ls_mul.sv",
    "rtl/brora_ls_sum.sv",
    "rtl/brora_corr_square.sv",
    "rtl/brora_corr_log.sv",
    "rtl/brora_corr_rank.sv",
    "rtl/brora_correlator.sv",
    "rtl/brora_ls_accum.sv",
    "rtl/brora_solver_mac.sv",
    "rtl/brora_solver_divider.sv",
    "rtl/brora_solver.sv",
    "rtl/brora_calib_ctrl.sv",
    "rtl/brora_regs.sv",
    "rtl/brora_axi_slave.sv",
    "rtl/brora_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_f1",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "clk_f2",
      "period_ns": 1.16257,
      "target_ns": 1.16257
    },
    {
      "port": "orx_clk",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_orx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brora_dpd_tb",
    "files": [
      "tb/brora_dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=f2",
      "+test=switch",
      "+test=reset_core",
      "+test=reset_orx_axi",
      "+test=reset_all",
      "+test=collide",
      "+test=swap",
      "+test=abort",
      "+test=tone",
      "+test=envelope",
      "+test=carrier"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/brora_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_f1.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
