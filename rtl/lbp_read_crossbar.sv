// ============================================================================
// lbp_read_crossbar.sv  Captured bank words onto the stripes' read lines
// ============================================================================

module lbp_read_crossbar
  import lbp_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,

  input  logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0]         bank_grant,
  input  logic [BANK_COUNT-1:0][WORD_WIDTH-1:0]              bank_read_data,

  output logic [STRIPE_COUNT*READ_COUNT-1:0]                 line_valid,
  output logic [STRIPE_COUNT*READ_COUNT-1:0][WORD_WIDTH-1:0] line_data
);

  localparam int LINE_COUNT = STRIPE_COUNT * READ_COUNT;

  // ==========================================================================
  // Select pipeline
  // ==========================================================================

  // Line 4s + r carries row r + 1 of stripe s, which is requester 5s + r + 1.
  // Its bank number follows the grant through the bank input register, the
  // macro access and the capture register, so the select is ready in a register.
  logic [LINE_COUNT-1:0]                granted;
  logic [LINE_COUNT-1:0][BANK_BITS-1:0] granted_bank;

  always_comb begin
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      for (int r = 0; r < READ_COUNT; r++) begin
        granted[READ_COUNT*s+r]      = 1'b0;
        granted_bank[READ_COUNT*s+r] = '0;
        for (int b = 0; b < BANK_COUNT; b++) begin
          if (bank_grant[b][CHANNEL_COUNT*s+r+1]) begin
            granted[READ_COUNT*s+r]      = 1'b1;
            granted_bank[READ_COUNT*s+r] = granted_bank[READ_COUNT*s+r] | BANK_BITS'(b);
          end
        end
      end
    end
  end

  logic [LINE_COUNT-1:0]                accessing;
  logic [LINE_COUNT-1:0]                reading;
  logic [LINE_COUNT-1:0]                captured;
  logic [LINE_COUNT-1:0][BANK_BITS-1:0] accessing_bank;
  logic [LINE_COUNT-1:0][BANK_BITS-1:0] reading_bank;
  logic [LINE_COUNT-1:0][BANK_BITS-1:0] captured_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accessing <= '0;
      reading   <= '0;
      captured  <= '0;
    end else begin
      accessing <= granted;
      reading   <= accessing;
      captured  <= reading;
    end
  end

  always_ff @(posedge clk) begin
    accessing_bank <= granted_bank;
    reading_bank   <= accessing_bank;
    captured_bank  <= reading_bank;
  end

  // ==========================================================================
  // Read lines
  // ==========================================================================

  for (genvar l = 0; l < LINE_COUNT; l++) begin : g_line
    logic                  valid_held;
    logic [WORD_WIDTH-1:0] selected;
    logic [WORD_WIDTH-1:0] data_held;
    logic                  line_clk;

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANK_COUNT; b++) begin
        if (captured_bank[l] == BANK_BITS'(b)) begin
          selected = selected | bank_read_data[b];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_held <= 1'b0;
      end else begin
        valid_held <= captured[l];
      end
    end

    lbp_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (captured[l]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data_held <= selected;
    end

    assign line_valid[l] = valid_held;
    assign line_data[l]  = data_held;

    assert property (@(posedge clk) disable iff (!rst_n) captured[l] |-> captured_bank[l] < BANK_BITS'(BANK_COUNT));
  end

endmodule
