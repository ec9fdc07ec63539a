// ============================================================================
// lbp_bank_allocator.sv  Half-bank ownership, claims and releases
// ============================================================================

module lbp_bank_allocator
  import lbp_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,

  input  logic [STRIPE_COUNT-1:0]                            claim_valid,
  input  logic [STRIPE_COUNT-1:0][HALF_BANK_COUNT-1:0]       claim_mask,
  output logic [STRIPE_COUNT-1:0]                            claim_grant,
  input  logic [STRIPE_COUNT-1:0]                            release_valid,

  output logic [HALF_BANK_COUNT-1:0][STRIPE_COUNT-1:0]       half_owned
);

  // ==========================================================================
  // Claims and releases
  // ==========================================================================

  logic [STRIPE_COUNT-1:0]                          claim_waiting;
  logic [STRIPE_COUNT-1:0][HALF_BANK_COUNT-1:0]     claim_held;
  logic [STRIPE_COUNT-1:0]                          claim_select;
  logic [STRIPE_COUNT-1:0]                          grant_waiting;
  logic [STRIPE_COUNT-1:0]                          grant_ready;
  logic [STRIPE_COUNT-1:0]                          release_held;
  logic [STRIPE_COUNT-1:0][1:0][HALF_BANK_COUNT-1:0] frame_mask;
  logic [STRIPE_COUNT-1:0]                          oldest_frame;
  logic [STRIPE_COUNT-1:0][1:0]                     frame_count;

  // One claim per cycle
  lbp_round_robin #(
    .REQUESTS (STRIPE_COUNT)
  ) u_claim_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (claim_waiting),
    .grant   (claim_select)
  );

  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_stripe
    logic newest_frame;

    assign newest_frame = oldest_frame[s] ^ frame_count[s][0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        claim_waiting[s] <= 1'b0;
        grant_waiting[s] <= 1'b0;
        claim_grant[s]   <= 1'b0;
        release_held[s]  <= 1'b0;
        oldest_frame[s]  <= 1'b0;
        frame_count[s]   <= 2'd0;
      end else begin
        claim_waiting[s] <= claim_valid[s] || (claim_waiting[s] && !claim_select[s]);
        grant_waiting[s] <= claim_select[s] || (grant_waiting[s] && !grant_ready[s]);
        claim_grant[s]   <= grant_ready[s];
        release_held[s]  <= release_valid[s];
        if (release_held[s]) begin
          oldest_frame[s] <= !oldest_frame[s];
        end
        frame_count[s] <= frame_count[s] + 2'(claim_select[s]) - 2'(release_held[s]);
      end
    end

    // The held mask also names the frame that waits for its grant
    always_ff @(posedge clk) begin
      if (claim_valid[s]) begin
        claim_held[s] <= claim_mask[s];
      end
      if (claim_select[s]) begin
        frame_mask[s][newest_frame] <= claim_held[s];
      end
    end

    // One claim waits at a time, and at most two frames are in flight
    assert property (@(posedge clk) disable iff (!rst_n) claim_valid[s] |-> !claim_waiting[s] && !grant_waiting[s]);
    assert property (@(posedge clk) disable iff (!rst_n) claim_select[s] && !release_held[s] |-> frame_count[s] < 2'd2);
    assert property (@(posedge clk) disable iff (!rst_n) release_held[s] |-> frame_count[s] != 2'd0);
  end

  // ==========================================================================
  // Half banks
  // ==========================================================================

  logic [HALF_BANK_COUNT-1:0]                   half_release;
  logic [HALF_BANK_COUNT-1:0]                   half_claim;
  logic [1:0]                                   claimer;
  logic [HALF_BANK_COUNT-1:0][STRIPE_COUNT-1:0] half_waiting;

  always_comb begin
    half_release = '0;
    half_claim   = '0;
    claimer      = 2'd0;
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      if (release_held[s]) begin
        half_release = half_release | frame_mask[s][oldest_frame[s]];
      end
      if (claim_select[s]) begin
        half_claim = half_claim | claim_held[s];
        claimer    = claimer | 2'(s);
      end
    end
  end

  for (genvar h = 0; h < HALF_BANK_COUNT; h++) begin : g_half
    lbp_half_bank u_half_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .release_frame (half_release[h]),
      .claim         (half_claim[h]),
      .claimer       (claimer),
      .owned         (half_owned[h]),
      .waiting       (half_waiting[h])
    );
  end

  // A frame holds a half bank when its stripe owns it and does not wait in its queue
  always_comb begin
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      grant_ready[s] = grant_waiting[s];
      for (int h = 0; h < HALF_BANK_COUNT; h++) begin
        if (claim_held[s][h] && !(half_owned[h][s] && !half_waiting[h][s])) begin
          grant_ready[s] = 1'b0;
        end
      end
    end
  end

endmodule
