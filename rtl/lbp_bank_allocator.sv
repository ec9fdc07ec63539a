// ============================================================================
// lbp_bank_allocator.sv  Half-bank ownership and bank arbitration
// ============================================================================

module lbp_bank_allocator
  import lbp_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,

  input  logic [REQUESTER_COUNT-1:0]                         access_valid,
  input  logic [REQUESTER_COUNT-1:0][BANK_BITS-1:0]          access_bank,
  input  logic [REQUESTER_COUNT-1:0]                         access_half,
  output logic [REQUESTER_COUNT-1:0]                         access_grant,
  output logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0]         bank_grant,
  output logic                                               slot_odd,

  input  logic [STRIPE_COUNT-1:0]                            claim_valid,
  input  logic [STRIPE_COUNT-1:0][HALF_BANK_COUNT-1:0]       claim_mask,
  output logic [STRIPE_COUNT-1:0]                            claim_grant,
  input  logic [STRIPE_COUNT-1:0]                            release_valid
);

  // ==========================================================================
  // Slot parity
  // ==========================================================================

  function automatic logic slot_of(input int requester);
    if (requester % CHANNEL_COUNT == 0) begin
      return logic'((requester / CHANNEL_COUNT + 1) % 2);
    end
    return logic'(requester % CHANNEL_COUNT >= 3) ^ logic'((requester / CHANNEL_COUNT) % 2);
  endfunction

  // Rows 1 and 2 of a stripe take one parity and rows 3 and 4 the other, and
  // grant to read-line register is a fixed pipeline, so the two rows that
  // share a read line never return in the same cycle. Stripes 0 and 2 read
  // rows 1 and 2 in even cycles, stripes 1 and 3 in odd ones. A stripe writes
  // in the parity of its rows 3 and 4, so stripes 2p and 2p + 1 can share one
  // write line. Row 1 follows the write of the line before closely, and in
  // one parity with it a stripe whose adjacent slots share a bank fell behind
  // its rate.
  logic [REQUESTER_COUNT-1:0] slot_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= !slot_odd;
    end
  end

  always_comb begin
    for (int i = 0; i < REQUESTER_COUNT; i++) begin
      slot_allowed[i] = slot_odd == slot_of(i);
    end
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0] bank_request;
  logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0] even_request;
  logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0] odd_request;
  logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0] even_grant;
  logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0] odd_grant;
  logic [REQUESTER_COUNT-1:0]                 granted;

  // A requester granted in the last cycle still shows its old request, so it is masked
  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < REQUESTER_COUNT; i++) begin
        bank_request[b][i] = access_valid[i] && access_bank[i] == BANK_BITS'(b) && !access_grant[i] && slot_allowed[i];
      end
      even_request[b] = slot_odd ? '0 : bank_request[b];
      odd_request[b]  = slot_odd ? bank_request[b] : '0;
    end
  end

  // Each parity keeps its own round-robin state. With one shared state a grant
  // in an odd cycle can move the priority past an even-only requester every
  // time, and that requester could starve.
  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_bank
    lbp_round_robin #(
      .REQUESTS (REQUESTER_COUNT)
    ) u_even_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (even_request[b]),
      .grant   (even_grant[b])
    );

    lbp_round_robin #(
      .REQUESTS (REQUESTER_COUNT)
    ) u_odd_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (odd_request[b]),
      .grant   (odd_grant[b])
    );

    assign bank_grant[b] = even_grant[b] | odd_grant[b];
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      granted = granted | bank_grant[b];
    end
  end

  // Every channel only in its own parity
  for (genvar i = 0; i < REQUESTER_COUNT; i++) begin : g_requester
    assert property (@(posedge clk) disable iff (!rst_n) granted[i] |-> slot_odd == slot_of(i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_grant <= '0;
    end else begin
      access_grant <= granted;
    end
  end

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
  logic [HALF_BANK_COUNT-1:0][STRIPE_COUNT-1:0] half_owned;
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

  // Every granted access lies in a half bank that its stripe owns. Address
  // bit 7 names the half, and a whole slot owns both halves. The check is
  // the only reader of access_half.
  for (genvar b = 0; b < BANK_COUNT; b++) begin : g_owner_check
    for (genvar i = 0; i < REQUESTER_COUNT; i++) begin : g_requester
      owner_of_granted_half : assert property (@(posedge clk) disable iff (!rst_n)
        bank_grant[b][i] |-> half_owned[2*b + int'(access_half[i])][i / CHANNEL_COUNT]);
    end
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
