{
  "top": "lbp_top",
  "files": [
    "rtl/lbp_pkg.sv",
    "rtl/lbp_clock_gate.sv",
    "rtl/lbp_reset_sync.sv",
    "rtl/lbp_round_robin.sv",
    "rtl/lbp_input_buffer.sv",
    "rtl/lbp_packet_decoder.sv",
    "rtl/lbp_half_bank.sv",
    "rtl/lbp_bank_allocator.sv",
    "rtl/lbp_bank_tier.sv",
    "rtl/lbp_read_crossbar.sv",
    "rtl/lbp_bank.sv",
    "rtl/stripe_input_queue.sv",
    "rtl/stripe_write_queue.sv",
    "rtl/row_buffer.sv",
    "rtl/stripe_config.sv",
    "rtl/window_builder.sv",
    "rtl/multiply_array.sv",
    "rtl/adder_tree.sv",
    "rtl/round_clamp.sv",
    "rtl/output_packer.sv",
    "rtl/stripe_pipeline.sv",
    "rtl/lbp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lbp_tb",
    "files": [
      "model/lbp_model_pkg.sv",
      "tb/lbp_stimulus_pkg.sv",
      "tb/lbp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stall",
      "+test=config_packets",
      "+test=config_commit",
      "+test=overlap",
      "+test=backpressure",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lbp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "stripe_pipeline"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lbp_top.mk",
    "sdc": [
      "constraints/lbp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}