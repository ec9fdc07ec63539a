// ============================================================================
// lbp_read_crossbar.sv  Line registers and valids of the stripes' read lines
// ============================================================================

module lbp_read_crossbar
  import lbp_pkg::*;
#(
  parameter int LINES = 2
) (
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                scan_en,

  input  logic [TIER_COUNT-1:0][STRIPE_COUNT*READ_COUNT-1:0]  tier_captured,
  input  logic [STRIPE_COUNT*LINES-1:0][WORD_WIDTH-1:0]       chained_word,

  output logic [STRIPE_COUNT*READ_COUNT-1:0]                  channel_valid,
  output logic [STRIPE_COUNT*LINES-1:0][WORD_WIDTH-1:0]       line_data
);

  localparam int CHANNELS   = STRIPE_COUNT * READ_COUNT;
  localparam int LINE_COUNT = STRIPE_COUNT * LINES;

  // ==========================================================================
  // Captured flags
  // ==========================================================================

  // Channel 4s + r is row r + 1 of stripe s and returns on line 2s + r mod 2.
  // Only the tier of the bank read sets a channel's flag.
  logic [CHANNELS-1:0]   channel_captured;
  logic [LINE_COUNT-1:0] captured;

  always_comb begin
    channel_captured = '0;
    for (int t = 0; t < TIER_COUNT; t++) begin
      channel_captured = channel_captured | tier_captured[t];
    end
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
    logic [WORD_WIDTH-1:0] data_held;
    logic                  line_clk;

    lbp_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (captured[l]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data_held <= chained_word[l];
    end

    assign line_data[l] = data_held;
  end

  // ==========================================================================
  // Shared lines
  // ==========================================================================

  // One return per line and cycle
  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_stripe
    for (genvar a = 0; a < LINES; a++) begin : g_shared
      assert property (@(posedge clk) disable iff (!rst_n) !(channel_captured[READ_COUNT*s+a] && channel_captured[READ_COUNT*s+a+LINES]));
    end
  end

endmodule
