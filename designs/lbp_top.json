{
  "top": "lbp_top",
  "files": [
    "build/src/rtl/lbp_pkg.sv",
    "build/src/rtl/lbp_clock_gate.sv",
    "build/src/rtl/lbp_reset_sync.sv",
    "build/src/rtl/lbp_round_robin.sv",
    "build/src/rtl/lbp_input_buffer.sv",
    "build/src/rtl/lbp_packet_decoder.sv",
    "build/src/rtl/lbp_half_bank.sv",
    "build/src/rtl/lbp_bank_allocator.sv",
    "build/src/rtl/lbp_bank_tier.sv",
    "build/src/rtl/lbp_read_crossbar.sv",
    "build/src/rtl/lbp_bank.sv",
    "build/src/rtl/stripe_input_queue.sv",
    "build/src/rtl/stripe_write_queue.sv",
    "build/src/rtl/row_buffer.sv",
    "build/src/rtl/stripe_config.sv",
    "build/src/rtl/window_builder.sv",
    "build/src/rtl/multiply_array.sv",
    "build/src/rtl/adder_tree.sv",
    "build/src/rtl/round_clamp.sv",
    "build/src/rtl/output_packer.sv",
    "build/src/rtl/stripe_pipeline.sv",
    "build/src/rtl/lbp_top.sv"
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
      "build/src/model/lbp_model_pkg.sv",
      "build/src/tb/lbp_stimulus_pkg.sv",
      "build/src/tb/lbp_tb.sv"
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
  "model": "build/src/model/lbp_model_pkg.sv",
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
