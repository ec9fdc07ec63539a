// ============================================================================
// multiply_array.sv  Window taps times coefficients, summed per row
// ============================================================================

module multiply_array
  import lbp_pkg::*;
#(
  parameter int KERNEL_MAX    = 5,
  parameter int ROW_SUM_WIDTH = PIXEL_WIDTH + 8 + 3
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic                                         window_valid,
  input  logic [SYNC_WIDTH-1:0]                        window_sync,
  input  logic [KERNEL_MAX*KERNEL_MAX*PIXEL_WIDTH-1:0] window_pixels,
  input  logic [KERNEL_MAX*KERNEL_MAX*8-1:0]           coefficients,
  input  logic [3:0]                                   shift,

  output logic                                         row_valid,
  output logic [3:0]                                   row_shift,
  output logic [SYNC_WIDTH-1:0]                        row_sync,
  output logic [KERNEL_MAX*ROW_SUM_WIDTH-1:0]          row_sums
);

  localparam int TAPS          = KERNEL_MAX * KERNEL_MAX;
  localparam int PRODUCT_WIDTH = PIXEL_WIDTH + 8;

  // ==========================================================================
  // Stage 1: products
  // ==========================================================================
  // Taps and shift are read here, in the cycle after the take. The shift
  // then travels with the pixel.
  logic signed [PIXEL_WIDTH:0]     pixel_value [TAPS];
  logic signed [7:0]               coefficient [TAPS];
  logic signed [PRODUCT_WIDTH:0]   product_full [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product [TAPS];
  logic                            product_valid;
  logic [3:0]                      product_shift;
  logic [SYNC_WIDTH-1:0]           product_sync;
  logic                            product_clk;

  for (genvar p = 0; p < TAPS; p++) begin : g_tap
    assign pixel_value[p]  = {1'b0, window_pixels[p*PIXEL_WIDTH +: PIXEL_WIDTH]};
    assign coefficient[p]  = coefficients[p*8 +: 8];
    assign product_full[p] = pixel_value[p] * coefficient[p];
  end

  lbp_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // A 12-bit pixel times an 8-bit signed tap always fits 20 bits.
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_shift <= 4'd0;
      product_sync  <= '0;
      for (int p = 0; p < TAPS; p++) begin
        product[p] <= '0;
      end
    end else begin
      product_shift <= shift;
      product_sync  <= window_sync;
      for (int p = 0; p < TAPS; p++) begin
        product[p] <= product_full[p][PRODUCT_WIDTH-1:0];
      end
    end
  end

  // ==========================================================================
  // Stage 2: row sums
  // ==========================================================================
  logic signed [ROW_SUM_WIDTH-1:0] sum_next [KERNEL_MAX];
  logic signed [ROW_SUM_WIDTH-1:0] sum [KERNEL_MAX];
  logic                            row_clk;

  always_comb begin
    for (int a = 0; a < KERNEL_MAX; a++) begin
      sum_next[a] = '0;
      for (int b = 0; b < KERNEL_MAX; b++) begin
        sum_next[a] = sum_next[a] + ROW_SUM_WIDTH'(product[a*KERNEL_MAX+b]);
      end
    end
  end

  lbp_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_shift <= 4'd0;
      row_sync  <= '0;
      for (int a = 0; a < KERNEL_MAX; a++) begin
        sum[a] <= '0;
      end
    end else begin
      row_shift <= product_shift;
      row_sync  <= product_sync;
      for (int a = 0; a < KERNEL_MAX; a++) begin
        sum[a] <= sum_next[a];
      end
    end
  end

  for (genvar a = 0; a < KERNEL_MAX; a++) begin : g_row
    assign row_sums[a*ROW_SUM_WIDTH +: ROW_SUM_WIDTH] = sum[a];
  end

  // ==========================================================================
  // Stage valids
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      row_valid     <= 1'b0;
    end else begin
      product_valid <= window_valid;
      row_valid     <= product_valid;
    end
  end

endmodule
