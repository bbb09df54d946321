{
  "top": "attn_bank",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_bank.sv",
    "rtl/bank_acc.sv",
    "rtl/bank_ctrl.sv",
    "rtl/bank_dot.sv",
    "rtl/bank_partial.sv",
    "rtl/bank_pv.sv",
    "rtl/bank_query_store.sv",
    "rtl/bank_score.sv",
    "rtl/bank_softmax.sv",
    "rtl/bank_suffix_store.sv",
    "rtl/clock_gate.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp_scale.sv",
    "rtl/mbist_march.sv",
    "rtl/pv_lane.sv",
    "rtl/rf_64x64.sv",
    "rtl/score_carry_save.sv",
    "rtl/score_to_fp32.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_tb",
    "files": [
      "rtl/attn_top.sv",
      "rtl/cdc_sync.sv",
      "rtl/fp32_fma.sv",
      "rtl/lockup_latch.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x256.sv",
      "rtl/top_ahb.sv",
      "rtl/top_broadcast.sv",
      "rtl/top_dispatch.sv",
      "rtl/top_egress.sv",
      "rtl/top_fill.sv",
      "rtl/top_mbist.sv",
      "rtl/top_merge.sv",
      "rtl/top_order_fifo.sv",
      "rtl/top_prefix.sv",
      "rtl/top_regs.sv",
      "rtl/top_reset.sv",
      "rtl/top_skid.sv",
      "rtl/top_tap.sv",
      "rtl/models/fakeram7_256x256.sv",
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/axis_check.sv",
      "tb/attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=mixed",
      "+test=stress +seed=5",
      "+test=numeric",
      "+test=reset_core +seed=3",
      "+test=reset_other +seed=4",
      "+test=ahb",
      "+test=tap_mbist",
      "+test=batch",
      "+test=queue"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_bank/config.mk",
    "sdc": [
      "constraints/attn_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "pair_cycles_over_ideal",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}