// ============================================================================
// lbp_round_robin.sv  Round-robin arbiter with parallel priority search
// ============================================================================

module lbp_round_robin #(
  parameter int REQUESTS = 20
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [REQUESTS-1:0] request,
  output logic [REQUESTS-1:0] grant
);

  logic [REQUESTS-1:0] priority_mask;
  logic [REQUESTS-1:0] masked_request;
  logic [REQUESTS-1:0] masked_below;
  logic [REQUESTS-1:0] request_below;
  logic                masked_any;

  // Sklansky prefix OR of the lower bits, so the search is log-depth, not a chain
  function automatic logic [REQUESTS-1:0] lower_any(input logic [REQUESTS-1:0] bits);
    logic [REQUESTS-1:0] span;
    span = bits;
    for (int level = 0; (1 << level) < REQUESTS; level++) begin
      for (int i = 0; i < REQUESTS; i++) begin
        if (((i >> level) & 1) == 1) begin
          span[i] = span[i] | span[((i >> level) << level) - 1];
        end
      end
    end
    return {span[REQUESTS-2:0], 1'b0};
  endfunction

  // Masked and plain searches in parallel
  assign masked_request = request & priority_mask;
  assign masked_below   = lower_any(masked_request);
  assign request_below  = lower_any(request);
  assign masked_any     = |masked_request;

  assign grant = masked_any ? (masked_request & ~masked_below) : (request & ~request_below);

  // Priority moves to the requesters above the one granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (|request) begin
      priority_mask <= masked_any ? masked_below : request_below;
    end
  end

endmodule
