// ============================================================================
// adder_tree.sv  Sum of the row sums and rounding bias
// ============================================================================

module adder_tree
  import lbp_pkg::*;
#(
  parameter int KERNEL_MAX    = 5,
  parameter int ROW_SUM_WIDTH = PIXEL_WIDTH + 8 + 3,
  parameter int SUM_WIDTH     = 25
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                row_valid,
  input  logic [3:0]                          row_shift,
  input  logic [SYNC_WIDTH-1:0]               row_sync,
  input  logic [KERNEL_MAX*ROW_SUM_WIDTH-1:0] row_sums,

  output logic                                sum_valid,
  output logic [3:0]                          sum_shift,
  output logic [SYNC_WIDTH-1:0]               sum_sync,
  output logic signed [SUM_WIDTH-1:0]         sum
);

  // Terms per stage: each stage adds neighbours in pairs and passes an odd
  // last term on.
  localparam int TERMS_0 = KERNEL_MAX;
  localparam int TERMS_1 = (TERMS_0 + 1) / 2;
  localparam int TERMS_2 = (TERMS_1 + 1) / 2;
  localparam int TERMS_3 = (TERMS_2 + 1) / 2;

  logic signed [SUM_WIDTH-1:0] level_0 [TERMS_0];
  logic signed [SUM_WIDTH-1:0] level_1 [TERMS_1];
  logic signed [SUM_WIDTH-1:0] level_2 [TERMS_2];
  logic signed [SUM_WIDTH-1:0] level_3 [TERMS_3];
  logic signed [SUM_WIDTH-1:0] next_1 [TERMS_1];
  logic signed [SUM_WIDTH-1:0] next_2 [TERMS_2];
  logic signed [SUM_WIDTH-1:0] next_3 [TERMS_3];
  logic                        valid_1;
  logic                        valid_2;
  logic [3:0]                  shift_1;
  logic [3:0]                  shift_2;
  logic signed [SUM_WIDTH-1:0] bias;
  logic [SYNC_WIDTH-1:0]       sync_1;
  logic [SYNC_WIDTH-1:0]       sync_2;
  logic                        clk_1;
  logic                        clk_2;
  logic                        clk_3;

  for (genvar n = 0; n < TERMS_0; n++) begin : g_input
    logic signed [ROW_SUM_WIDTH-1:0] row_sum;
    assign row_sum    = row_sums[n*ROW_SUM_WIDTH +: ROW_SUM_WIDTH];
    assign level_0[n] = SUM_WIDTH'(row_sum);
  end

  // ==========================================================================
  // Pair sums
  // ==========================================================================
  for (genvar n = 0; n < TERMS_1; n++) begin : g_pair_1
    if (2 * n + 1 < TERMS_0) begin : g_add
      assign next_1[n] = level_0[2*n] + level_0[2*n+1];
    end else begin : g_pass
      assign next_1[n] = level_0[2*n];
    end
  end

  for (genvar n = 0; n < TERMS_2; n++) begin : g_pair_2
    if (2 * n + 1 < TERMS_1) begin : g_add
      assign next_2[n] = level_1[2*n] + level_1[2*n+1];
    end else begin : g_pass
      assign next_2[n] = level_1[2*n];
    end
  end

  // The rounding bias of the output shift joins the last sum.
  assign bias = (shift_2 == 4'd0) ? '0 : SUM_WIDTH'(1) << (shift_2 - 4'd1);

  for (genvar n = 0; n < TERMS_3; n++) begin : g_pair_3
    if (2 * n + 1 < TERMS_2) begin : g_add
      assign next_3[n] = level_2[2*n] + level_2[2*n+1] + bias;
    end else begin : g_pass
      assign next_3[n] = level_2[2*n] + bias;
    end
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  lbp_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  lbp_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  lbp_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  always_ff @(posedge clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      shift_1 <= 4'd0;
      sync_1  <= '0;
      for (int n = 0; n < TERMS_1; n++) begin
        level_1[n] <= '0;
      end
    end else begin
      shift_1 <= row_shift;
      sync_1  <= row_sync;
      for (int n = 0; n < TERMS_1; n++) begin
        level_1[n] <= next_1[n];
      end
    end
  end

  always_ff @(posedge clk_2 or negedge rst_n) begin
    if (!rst_n) begin
      shift_2 <= 4'd0;
      sync_2  <= '0;
      for (int n = 0; n < TERMS_2; n++) begin
        level_2[n] <= '0;
      end
    end else begin
      shift_2 <= shift_1;
      sync_2  <= sync_1;
      for (int n = 0; n < TERMS_2; n++) begin
        level_2[n] <= next_2[n];
      end
    end
  end

  always_ff @(posedge clk_3 or negedge rst_n) begin
    if (!rst_n) begin
      sum_shift <= 4'd0;
      sum_sync  <= '0;
      for (int n = 0; n < TERMS_3; n++) begin
        level_3[n] <= '0;
      end
    end else begin
      sum_shift <= shift_2;
      sum_sync  <= sync_2;
      for (int n = 0; n < TERMS_3; n++) begin
        level_3[n] <= next_3[n];
      end
    end
  end

  assign sum = level_3[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      valid_1   <= row_valid;
      valid_2   <= valid_1;
      sum_valid <= valid_2;
    end
  end

endmodule
