// ============================================================================
// stripe_check.v  Clock, reset rule and mismatch check of partition proofs
// ============================================================================

module stripe_check (
  input wire         clk,
  input wire         rst_n,
  input wire [1:0]   stripe_index,
  input wire         beat_valid,
  input wire [1:0]   beat_kind,
  input wire [11:0]  beat_data,
  input wire [3:0]   beat_sync,
  input wire         beat_drop,
  input wire [4:0]   acc_grant,
  input wire [3:0]   rd_valid,
  input wire [191:0] rd_data,
  input wire         claim_grant,
  input wire         out_ready
);

  wire tap_mismatch;
  wire row_ready_mismatch;
  wire needs_output_mismatch;

  stripe_mutant_harness harness (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stripe_index          (stripe_index),
    .beat_valid            (beat_valid),
    .beat_kind             (beat_kind),
    .beat_data             (beat_data),
    .beat_sync             (beat_sync),
    .beat_drop             (beat_drop),
    .acc_grant             (acc_grant),
    .rd_valid              (rd_valid),
    .rd_data               (rd_data),
    .claim_grant           (claim_grant),
    .out_ready             (out_ready),
    .tap_mismatch          (tap_mismatch),
    .row_ready_mismatch    (row_ready_mismatch),
    .needs_output_mismatch (needs_output_mismatch)
  );

  // Clock and first reset
  // The clock toggles at every step and the reset is low for the first two
  // rising edges. It is free after that, as is every other input.
  (* gclk *) reg global_clock;
  reg [2:0] step = 3'd0;

  initial assume (!clk);

  always @(posedge global_clock) begin
    assume (clk != $past(clk));
    if (step != 3'd7) begin
      step <= step + 3'd1;
    end
  end

  always @* begin
    if (step < 3'd4) begin
      assume (!rst_n);
    end
  end

  // Checked mismatch
  always @* begin
`ifdef CHECK_TAP
    assert (!tap_mismatch);
`endif
`ifdef CHECK_ROW_READY
    assert (!row_ready_mismatch);
`endif
`ifdef CHECK_NEEDS_OUTPUT
    assert (!needs_output_mismatch);
`endif
  end

endmodule
