// ============================================================================
// lbp_ownership_check.sv  Granted bank accesses stay in owned half banks
// ============================================================================

module lbp_ownership_check
  import lbp_pkg::*;
(
  input logic                                               clk,
  input logic                                               rst_n,
  input logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0]         bank_grant,
  input logic [REQUESTER_COUNT-1:0][ADDRESS_BITS-1:0]       access_address,
  input logic [HALF_BANK_COUNT-1:0][STRIPE_COUNT-1:0]       half_owned,
  input logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0]         bank_request,
  input logic [HALF_BANK_COUNT-1:0][STRIPE_COUNT-1:0]       half_waiting,
  input logic [STRIPE_COUNT-1:0]                            release_valid
);

  longint checked = 0;
  longint now     = 0;
  longint lost_cycle [STRIPE_COUNT] = '{-100, -100, -100, -100};
  longint contended_releases = 0;

  // Requester 5s + c is channel c of stripe s. Address bit 7 names the half,
  // and a whole slot owns both halves, so one rule covers both kinds of slot.
  always @(posedge clk)
    if (rst_n)
      for (int b = 0; b < BANK_COUNT; b++)
        for (int r = 0; r < REQUESTER_COUNT; r++)
          if (bank_grant[b][r]) begin
            int stripe;
            int half;
            stripe = r / CHANNEL_COUNT;
            half   = 2 * b + access_address[r][ADDRESS_BITS-1];
            checked++;
            access_in_owned_half : assert (half_owned[half][stripe])
              else $error("ownership: bank %0d granted to stripe %0d channel %0d at address %0d, half bank %0d owned by %b",
                          b, stripe, r % CHANNEL_COUNT, access_address[r], half, half_owned[half]);
          end

  // Coverage: a release that follows, within 8 cycles, a read of the same
  // stripe that lost its bank to another requester, while another stripe
  // waits for a half bank that the releasing stripe owns
  always @(posedge clk) begin
    now++;
    if (rst_n) begin
      for (int s = 0; s < STRIPE_COUNT; s++) begin
        for (int c = 1; c < CHANNEL_COUNT; c++)
          for (int b = 0; b < BANK_COUNT; b++)
            if (bank_request[b][CHANNEL_COUNT * s + c] && !bank_grant[b][CHANNEL_COUNT * s + c] && |bank_grant[b])
              lost_cycle[s] = now;
        if (release_valid[s] && now - lost_cycle[s] <= 8) begin
          bit waited;
          waited = 1'b0;
          for (int h = 0; h < HALF_BANK_COUNT; h++)
            if (half_owned[h][s] && (half_waiting[h] & ~(STRIPE_COUNT'(1) << s)) != '0)
              waited = 1'b1;
          if (waited)
            contended_releases++;
        end
      end
    end
  end

  final begin
    $display("ownership check: %0d granted accesses checked", checked);
    $display("ownership check: %0d releases right after a read that lost its bank, with another stripe waiting", contended_releases);
  end

endmodule

// The allocator holds the owner table; the addresses come from the top, one
// level up. A netlist without the allocator's module leaves the check unbound.
bind lbp_bank_allocator lbp_ownership_check u_ownership_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .bank_grant     (bank_grant),
  .access_address (lbp_top.acc_addr),
  .half_owned     (half_owned),
  .bank_request   (bank_request),
  .half_waiting   (half_waiting),
  .release_valid  (release_valid)
);
