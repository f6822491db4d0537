{
  "top": "isq",
  "files": [
    "rtl/isq_pkg.sv",
    "rtl/isq_clock_gate.sv",
    "rtl/isq_reset_sync.sv",
    "rtl/isq_axi_clock.sv",
    "rtl/isq_sram_sp.sv",
    "rtl/isq_sram_1r1w.sv",
    "rtl/isq_input_stage.sv",
    "rtl/isq_rename.sv",
    "rtl/isq_free_list.sv",
    "rtl/isq_ready_table.sv",
    "rtl/isq_checkpoint_ring.sv",
    "rtl/isq_checkpoints.sv",
    "rtl/isq_credits.sv",
    "rtl/isq_front.sv",
    "rtl/isq_squash_check.sv",
    "rtl/isq_tag_match.sv",
    "rtl/isq_age_select.sv",
    "rtl/isq_dispatch_buffer.sv",
    "rtl/isq_queue_entry.sv",
    "rtl/isq_issue_stage.sv",
    "rtl/isq_queue.sv",
    "rtl/isq_sched.sv",
    "rtl/isq_axi_slave.sv",
    "rtl/isq_registers.sv",
    "rtl/isq_counters.sv",
    "rtl/isq_bist.sv",
    "rtl/isq_control.sv",
    "rtl/isq_xbus.sv",
    "rtl/isq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isq_tb",
    "files": [
      "tb/isq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=depend",
      "+test=freelist",
      "+test=checkpoints",
      "+test=recovery",
      "+test=control",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/isq_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/isq_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluation of Issue Queue Delay"
    ]
  }
}
