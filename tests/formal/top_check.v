// ============================================================================
// top_check.v  Clock, reset rule and mismatch check of top proofs
// ============================================================================

module top_check (
  input wire        clk,
  input wire        rst_n,
  input wire [3:0]  in_valid,
  input wire [47:0] in_pixel,
  input wire [15:0] in_sync,
  input wire [3:0]  out_ready
);

  wire sync_reset;
  wire accessing_mismatch;
  wire turn_mismatch;

  top_mutant_harness harness (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_pixel           (in_pixel),
    .in_sync            (in_sync),
    .out_ready          (out_ready),
    .sync_reset         (sync_reset),
    .accessing_mismatch (accessing_mismatch),
    .turn_mismatch      (turn_mismatch)
  );

  // Clock and reset rule
  // The clock toggles at every step. rst_n is low at the start and may fall
  // at any step, and it rises only after two rising edges of clk while low.
  (* gclk *) reg global_clock;
  reg       clk_before   = 1'b0;
  reg       reset_before = 1'b0;
  reg [1:0] low_edges    = 2'd0;

  initial assume (!clk);
  initial assume (!rst_n);

  always @(posedge global_clock) begin
    assume (clk != $past(clk));
    clk_before   <= clk;
    reset_before <= rst_n;
    if (rst_n) begin
      low_edges <= 2'd0;
    end else if (clk && !clk_before && low_edges != 2'd3) begin
      low_edges <= low_edges + 2'd1;
    end
  end

  always @* begin
    if (rst_n && !reset_before) begin
      assume (low_edges >= 2'd2);
    end
  end

  // Checked mismatch
  always @* begin
`ifdef CHECK_RESET_GRANT
    assert (!accessing_mismatch);
`endif
`ifdef CHECK_ODD_TURN
    assert (!turn_mismatch);
`endif
  end

endmodule
