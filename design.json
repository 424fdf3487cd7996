{
  "top": "spe",
  "files": [
    "rtl/spe_slice_pkg.sv",
    "rtl/spe_pkg.sv",
    "rtl/spe_clock_gate.sv",
    "rtl/spe_slice.sv",
    "rtl/spe_slice_arbiter.sv",
    "rtl/spe_slice_bank.sv",
    "rtl/spe_slice_engine.sv",
    "rtl/spe_slice_event_queue.sv",
    "rtl/spe_slice_insert_queue.sv",
    "rtl/spe_slice_lookup.sv",
    "rtl/spe_slice_write_queue.sv",
    "rtl/spe_sram_key.sv",
    "rtl/spe_sram_state.sv",
    "rtl/spe.sv",
    "rtl/spe_accept_copy.sv",
    "rtl/spe_classify.sv",
    "rtl/spe_config.sv",
    "rtl/spe_cookie.sv",
    "rtl/spe_delay.sv",
    "rtl/spe_epoch.sv",
    "rtl/spe_events.sv",
    "rtl/spe_fanout.sv",
    "rtl/spe_intake.sv",
    "rtl/spe_outbuf.sv",
    "rtl/spe_reset.sv",
    "rtl/spe_rewrite.sv",
    "rtl/spe_siphalf.sv",
    "rtl/spe_steer.sv",
    "rtl/spe_sync.sv",
    "rtl/spe_time.sv",
    "rtl/spe_timebase.sv",
    "rtl/spe_verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tb_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spe_tb",
    "files": [
      "tb/spe_tb_pkg.sv",
      "tb/spe_tb_model.sv",
      "tb/spe_tb_traffic.sv",
      "tb/spe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cookies",
      "+test=config",
      "+test=fill",
      "+test=hazards",
      "+test=backpressure",
      "+test=aging",
      "+test=resets",
      "+test=both_resets",
      "+test=timebase",
      "+test=wscale"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "spe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spe/config.mk",
    "sdc": [
      "flow/constraints/spe.func.sdc",
      "flow/constraints/spe.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
