// ============================================================================
// round_clamp.sv  Output shift and clamp to 12 bits
// ============================================================================

module round_clamp
  import lbp_pkg::*;
#(
  parameter int SUM_WIDTH = 25
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        sum_valid,
  input  logic [3:0]                  sum_shift,
  input  logic [SYNC_WIDTH-1:0]       sum_sync,
  input  logic signed [SUM_WIDTH-1:0] sum,

  output logic                        result_valid,
  output logic [SYNC_WIDTH-1:0]       result_sync,
  output logic [PIXEL_WIDTH-1:0]      result
);

  // The sum already holds the rounding bias, so the shift rounds halves up.
  logic signed [SUM_WIDTH-1:0] shifted;
  logic                        above;
  logic [PIXEL_WIDTH-1:0]      clamped;
  logic                        result_clk;

  // ==========================================================================
  // Shift and clamp
  // ==========================================================================
  assign shifted = sum >>> sum_shift;
  assign above   = shifted[SUM_WIDTH-2:PIXEL_WIDTH] != '0;

  always_comb begin
    if (shifted[SUM_WIDTH-1]) begin
      clamped = '0;
    end else if (above) begin
      clamped = '1;
    end else begin
      clamped = shifted[PIXEL_WIDTH-1:0];
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================
  lbp_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result      <= '0;
      result_sync <= '0;
    end else begin
      result      <= clamped;
      result_sync <= sum_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid;
    end
  end

endmodule
