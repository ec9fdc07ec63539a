// ============================================================================
// lbp_read_crossbar.sv  Captured bank words onto the stripes' read lines
// ============================================================================

module lbp_read_crossbar
  import lbp_pkg::*;
#(
  parameter int LINES = 2
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic [BANK_COUNT-1:0][REQUESTER_COUNT-1:0]    bank_grant,
  input  logic [BANK_COUNT-1:0][WORD_WIDTH-1:0]         bank_read_data,

  output logic [STRIPE_COUNT*READ_COUNT-1:0]            channel_valid,
  output logic [STRIPE_COUNT*LINES-1:0][WORD_WIDTH-1:0] line_data
);

  localparam int CHANNELS   = STRIPE_COUNT * READ_COUNT;
  localparam int LINE_COUNT = STRIPE_COUNT * LINES;

  // ==========================================================================
  // Select pipeline
  // ==========================================================================

  // Channel 4s + r is row r + 1 of stripe s, which is requester 5s + r + 1, and
  // it returns on line 2s + r mod 2. The bank number follows the grant through
  // the bank input register, the macro access and the capture register, so
  // the select is ready in a register.
  logic [CHANNELS-1:0]                  channel_granted;
  logic [LINE_COUNT-1:0][BANK_BITS-1:0] granted_bank;

  always_comb begin
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      for (int r = 0; r < READ_COUNT; r++) begin
        channel_granted[READ_COUNT*s+r] = 1'b0;
        for (int b = 0; b < BANK_COUNT; b++) begin
          if (bank_grant[b][CHANNEL_COUNT*s+r+1]) begin
            channel_granted[READ_COUNT*s+r] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      for (int a = 0; a < LINES; a++) begin
        granted_bank[LINES*s+a] = '0;
        for (int r = a; r < READ_COUNT; r += LINES) begin
          for (int b = 0; b < BANK_COUNT; b++) begin
            if (bank_grant[b][CHANNEL_COUNT*s+r+1]) begin
              granted_bank[LINES*s+a] = granted_bank[LINES*s+a] | BANK_BITS'(b);
            end
          end
        end
      end
    end
  end

  logic [CHANNELS-1:0]                  channel_accessing;
  logic [CHANNELS-1:0]                  channel_reading;
  logic [CHANNELS-1:0]                  channel_captured;
  logic [LINE_COUNT-1:0]                captured;
  logic [LINE_COUNT-1:0][BANK_BITS-1:0] accessing_bank;
  logic [LINE_COUNT-1:0][BANK_BITS-1:0] reading_bank;
  logic [LINE_COUNT-1:0][BANK_COUNT-1:0] reading_select;
  logic [LINE_COUNT-1:0][BANK_COUNT-1:0] captured_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_accessing <= '0;
      channel_reading   <= '0;
      channel_captured  <= '0;
    end else begin
      channel_accessing <= channel_granted;
      channel_reading   <= channel_accessing;
      channel_captured  <= channel_reading;
    end
  end

  // The bank number is decoded a cycle ahead, so that the select's enables
  // come straight from registers. Their nets reach every bit of the line,
  // and a decoder in front of them left the path 0.19 ns short at the slow
  // corner.
  always_comb begin
    for (int l = 0; l < LINE_COUNT; l++) begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        reading_select[l][b] = reading_bank[l] == BANK_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    accessing_bank  <= granted_bank;
    reading_bank    <= accessing_bank;
    captured_select <= reading_select;
  end

  always_comb begin
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      for (int a = 0; a < LINES; a++) begin
        captured[LINES*s+a] = 1'b0;
        for (int r = a; r < READ_COUNT; r += LINES) begin
          captured[LINES*s+a] = captured[LINES*s+a] | channel_captured[READ_COUNT*s+r];
        end
      end
    end
  end

  // ==========================================================================
  // Channel valids
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else begin
      channel_valid <= channel_captured;
    end
  end

  // ==========================================================================
  // Read lines
  // ==========================================================================

  for (genvar l = 0; l < LINE_COUNT; l++) begin : g_line
    logic [WORD_WIDTH-1:0] selected;
    logic [WORD_WIDTH-1:0] data_held;
    logic                  line_clk;

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANK_COUNT; b++) begin
        if (captured_select[l][b]) begin
          selected = selected | bank_read_data[b];
        end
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

    assign line_data[l] = data_held;

    assert property (@(posedge clk) disable iff (!rst_n) captured[l] |-> $onehot(captured_select[l]));
  end

  // ==========================================================================
  // Shared lines
  // ==========================================================================

  // One grant and one return per line and cycle
  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_stripe
    for (genvar a = 0; a < LINES; a++) begin : g_shared
      assert property (@(posedge clk) disable iff (!rst_n) !(channel_granted[READ_COUNT*s+a] && channel_granted[READ_COUNT*s+a+LINES]));
      assert property (@(posedge clk) disable iff (!rst_n) !(channel_captured[READ_COUNT*s+a] && channel_captured[READ_COUNT*s+a+LINES]));
    end
  end

endmodule
