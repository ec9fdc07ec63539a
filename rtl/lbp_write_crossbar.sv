// ============================================================================
// lbp_write_crossbar.sv  Granted request select for every bank
// ============================================================================

module lbp_write_crossbar
  import lbp_pkg::*;
(
  input  logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0]   bank_grant,
  input  logic [REQUESTER_COUNT-1:0][ADDRESS_BITS-1:0] access_address,
  input  logic [STRIPE_COUNT-1:0][WORD_WIDTH-1:0]      write_data,

  output logic [BANK_COUNT-1:0]                        bank_valid,
  output logic [BANK_COUNT-1:0]                        bank_write,
  output logic [BANK_COUNT-1:0][ADDRESS_BITS-1:0]      bank_address,
  output logic [BANK_COUNT-1:0][WORD_WIDTH-1:0]        bank_data
);

  // Requester 5s + c is channel c of stripe s: channel 0 writes, 1 to 4 read rows 1 to 4
  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      bank_valid[b]   = |bank_grant[b];
      bank_write[b]   = 1'b0;
      bank_address[b] = '0;
      bank_data[b]    = '0;
      for (int s = 0; s < STRIPE_COUNT; s++) begin
        for (int c = 0; c < CHANNEL_COUNT; c++) begin
          if (bank_grant[b][CHANNEL_COUNT*s+c]) begin
            bank_address[b] = bank_address[b] | access_address[CHANNEL_COUNT*s+c];
            if (c == 0) begin
              bank_write[b] = 1'b1;
              bank_data[b]  = bank_data[b] | write_data[s];
            end
          end
        end
      end
    end
  end

endmodule
