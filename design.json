{
  "top": "merlin_nlu",
  "files": [
    "rtl/nlu_pkg.sv",
    "rtl/nlu_tables_pkg.sv",
    "rtl/merlin_nlu.sv",
    "rtl/nlu_add_tree.sv",
    "rtl/nlu_ahb_regs.sv",
    "rtl/nlu_clock_gate.sv",
    "rtl/nlu_config_sync.sv",
    "rtl/nlu_exp_buffer.sv",
    "rtl/nlu_exp_lane.sv",
    "rtl/nlu_exp_sum.sv",
    "rtl/nlu_gamma_beta.sv",
    "rtl/nlu_gelu_lane.sv",
    "rtl/nlu_in_port.sv",
    "rtl/nlu_max_tree.sv",
    "rtl/nlu_norm_lane.sv",
    "rtl/nlu_out_port.sv",
    "rtl/nlu_prob_lane.sv",
    "rtl/nlu_reset_sync.sv",
    "rtl/nlu_row_buffer.sv",
    "rtl/nlu_row_stats.sv",
    "rtl/nlu_scalar.sv",
    "rtl/nlu_sequencer.sv",
    "rtl/nlu_sram_1r1w.sv",
    "rtl/nlu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merlin_nlu_tb",
    "files": [
      "build/x4/src/tb/merlin_nlu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=softmax",
      "+test=layernorm",
      "+test=gelu",
      "+test=mixed",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=framing",
      "+test=ahb",
      "+test=commit",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nlu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
