{
  "top": "easterly_pme",
  "files": [
    "rtl/pme_clock_gate.sv",
    "rtl/pme_credit_tracker.sv",
    "rtl/pme_descriptor_queue.sv",
    "rtl/pme_egress.sv",
    "rtl/pme_handshake.sv",
    "rtl/pme_header_decode.sv",
    "rtl/pme_ingress.sv",
    "rtl/pme_pm_engine.sv",
    "rtl/pme_read_data.sv",
    "rtl/pme_read_engine.sv",
    "rtl/pme_read_sideband.sv",
    "rtl/pme_register_file.sv",
    "rtl/pme_reset_pipeline.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_store.sv",
    "rtl/pme_sync.sv",
    "rtl/pme_timers.sv",
    "rtl/pme_wake_buffer.sv",
    "rtl/pme_write_staging.sv",
    "rtl/easterly_pme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "easterly_pme_tb",
    "files": [
      "tb/pme_tb_pkg.sv",
      "tb/easterly_pme_tb.sv",
      "tb/pme_apb_master.sv",
      "tb/pme_far_end.sv",
      "tb/pme_link_controller.sv",
      "tb/pme_port_checker.sv",
      "tb/pme_reference_model.sv",
      "tb/pme_scoreboard.sv",
      "tb/pme_stream_sink.sv",
      "tb/pme_stream_source.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_ready",
      "+test=credits",
      "+test=malformed",
      "+test=messages",
      "+test=pm",
      "+test=timers",
      "+test=resets",
      "+test=reset_lengths",
      "+test=apb",
      "+test=reset_release",
      "+test=pm_counterexamples"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pme_reference_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/easterly_pme.sdc"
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
