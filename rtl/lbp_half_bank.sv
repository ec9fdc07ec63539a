// ============================================================================
// lbp_half_bank.sv  Owner, frame count and wait queue of one half bank
// ============================================================================

module lbp_half_bank
  import lbp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    release_frame,
  input  logic                    claim,
  input  logic [1:0]              claimer,
  output logic [STRIPE_COUNT-1:0] owned,
  output logic [STRIPE_COUNT-1:0] waiting
);

  localparam int QUEUE_DEPTH = STRIPE_COUNT;

  logic [1:0]                  count;
  logic [1:0]                  owner;
  logic [2:0]                  depth;
  logic [QUEUE_DEPTH-1:0][1:0] queue;

  logic [1:0]                  released_count;
  logic [1:0]                  released_owner;
  logic [2:0]                  released_depth;
  logic [QUEUE_DEPTH-1:0][1:0] released_queue;

  logic [1:0]                  count_next;
  logic [1:0]                  owner_next;
  logic [2:0]                  depth_next;
  logic [QUEUE_DEPTH-1:0][1:0] queue_next;

  // Release first, then claim
  // A release and a claim in one cycle act in that order, so that the count
  // of the owner never passes two frames and a freed half bank can be taken.
  always_comb begin
    released_count = count;
    released_owner = owner;
    released_depth = depth;
    released_queue = queue;
    if (release_frame) begin
      if (count != 2'd1) begin
        released_count = count - 2'd1;
      end else if (depth == 3'd0) begin
        released_count = 2'd0;
      end else begin
        released_owner = queue[0];
        released_depth = depth - 3'd1;
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          released_queue[i] = queue[i+1];
        end
      end
    end

    count_next = released_count;
    owner_next = released_owner;
    depth_next = released_depth;
    queue_next = released_queue;
    if (claim) begin
      if (released_count == 2'd0) begin
        owner_next = claimer;
        count_next = 2'd1;
      end else if (released_owner == claimer && released_depth == 3'd0) begin
        count_next = released_count + 2'd1;
      end else begin
        queue_next[released_depth[1:0]] = claimer;
        depth_next = released_depth + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      depth <= 3'd0;
    end else begin
      count <= count_next;
      depth <= depth_next;
    end
  end

  // Owner and queue entries are read only where count and depth cover them
  always_ff @(posedge clk) begin
    owner <= owner_next;
    queue <= queue_next;
  end

  always_comb begin
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      owned[s]   = count != 2'd0 && owner == 2'(s);
      waiting[s] = 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (3'(i) < depth && queue[i] == 2'(s)) begin
          waiting[s] = 1'b1;
        end
      end
    end
  end

  // Protocol limits
  assert property (@(posedge clk) disable iff (!rst_n) release_frame |-> count != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) count_next != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n) claim && released_count != 2'd0 && !(released_owner == claimer && released_depth == 3'd0) |-> released_depth < 3'(QUEUE_DEPTH));

endmodule
