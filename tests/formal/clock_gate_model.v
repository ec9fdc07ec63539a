// ============================================================================
// clock_gate_model.v  Clock gate of the kit, for proofs
// ============================================================================

// A proof toggles clk at every step of its global clock. The kit's latch is
// open while clk is low, so at a rising edge it holds the enable of the step
// before, which a register on the global clock gives without a loop.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  (* gclk *) reg global_clock;
  reg enable_held;

  always @(posedge global_clock) begin
    enable_held <= GATE | SCE;
  end

  assign GCLK = CLK & enable_held;

endmodule
