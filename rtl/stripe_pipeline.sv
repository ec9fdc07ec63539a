// ============================================================================
// stripe_pipeline.sv  Stripe filter partition
// ============================================================================

module stripe_pipeline
  import lbp_pkg::*;
#(
  parameter int KERNEL_MAX = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [7:0]                            scan_in,
  output logic [7:0]                            scan_out,
  input  logic [1:0]                            stripe_index,

  input  logic                                  beat_valid,
  input  logic [1:0]                            beat_kind,
  input  logic [PIXEL_WIDTH-1:0]                beat_data,
  input  logic [SYNC_WIDTH-1:0]                 beat_sync,
  input  logic                                  beat_drop,
  output logic                                  beat_credit,
  output logic                                  beat_backlog,

  output logic [CHANNEL_COUNT-1:0]              acc_valid,
  output logic [CHANNEL_COUNT*BANK_BITS-1:0]    acc_bank,
  output logic [CHANNEL_COUNT*ADDRESS_BITS-1:0] acc_addr,
  output logic [WORD_WIDTH-1:0]                 wr_data,
  input  logic [CHANNEL_COUNT-1:0]              acc_grant,
  input  logic [READ_COUNT-1:0]                 rd_valid,
  input  logic [READ_COUNT*WORD_WIDTH-1:0]      rd_data,

  output logic                                  claim_valid,
  output logic [HALF_BANK_COUNT-1:0]            claim_mask,
  input  logic                                  claim_grant,
  output logic                                  release_valid,

  output logic                                  config_error,

  output logic                                  out_valid,
  input  logic                                  out_ready,
  output logic [PIXEL_WIDTH-1:0]                out_pixel,
  output logic [SYNC_WIDTH-1:0]                 out_sync
);

  localparam int TAPS          = KERNEL_MAX * KERNEL_MAX;
  localparam int ROW_SUM_WIDTH = PIXEL_WIDTH + 8 + 3;
  localparam int SUM_WIDTH     = 25;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Input queue
  // ==========================================================================
  logic                   take;
  logic                   head_valid;
  logic [1:0]             head_kind;
  logic [PIXEL_WIDTH-1:0] head_data;
  logic [SYNC_WIDTH-1:0]  head_sync;
  logic                   head_drop;

  stripe_input_queue u_input_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data),
    .beat_sync    (beat_sync),
    .beat_drop    (beat_drop),
    .take         (take),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_data    (head_data),
    .head_sync    (head_sync),
    .head_drop    (head_drop),
    .beat_credit  (beat_credit),
    .beat_backlog (beat_backlog)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic                     frame_start;
  logic [10:0]              active_width;
  logic [2:0]               active_kernel;
  logic [KERNEL_MAX*7-1:0]  active_map;
  logic [TAPS*8-1:0]        coefficients;
  logic [3:0]               shift;

  stripe_config #(
    .KERNEL_MAX (KERNEL_MAX)
  ) u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stripe_index   (stripe_index),
    .beat_take      (take),
    .beat_kind      (head_kind),
    .beat_data      (head_data[10:0]),
    .beat_sync      (head_sync),
    .beat_drop      (head_drop),
    .frame_start    (frame_start),
    .active_width   (active_width),
    .active_kernel  (active_kernel),
    .active_map     (active_map),
    .frame_mask     (claim_mask),
    .coefficients   (coefficients),
    .shift          (shift),
    .config_error   (config_error)
  );

  // ==========================================================================
  // Window builder
  // ==========================================================================
  logic                          reserve;
  logic                          output_space;
  logic                          window_valid;
  logic [SYNC_WIDTH-1:0]         window_sync;
  logic [TAPS*PIXEL_WIDTH-1:0]   window_pixels;

  window_builder #(
    .KERNEL_MAX (KERNEL_MAX)
  ) u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_data     (head_data),
    .head_sync     (head_sync),
    .take          (take),
    .frame_start   (frame_start),
    .active_width  (active_width),
    .active_kernel (active_kernel),
    .active_map    (active_map),
    .claim_valid   (claim_valid),
    .claim_grant   (claim_grant),
    .release_valid (release_valid),
    .acc_valid     (acc_valid),
    .acc_bank      (acc_bank),
    .acc_addr      (acc_addr),
    .wr_data       (wr_data),
    .acc_grant     (acc_grant),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .reserve       (reserve),
    .output_space  (output_space),
    .window_valid  (window_valid),
    .window_sync   (window_sync),
    .window_pixels (window_pixels)
  );

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  logic                              row_valid;
  logic [3:0]                        row_shift;
  logic [SYNC_WIDTH-1:0]             row_sync;
  logic [KERNEL_MAX*ROW_SUM_WIDTH-1:0] row_sums;
  logic                              sum_valid;
  logic [3:0]                        sum_shift;
  logic [SYNC_WIDTH-1:0]             sum_sync;
  logic signed [SUM_WIDTH-1:0]       sum;
  logic                              result_valid;
  logic [SYNC_WIDTH-1:0]             result_sync;
  logic [PIXEL_WIDTH-1:0]            result;

  multiply_array #(
    .KERNEL_MAX    (KERNEL_MAX),
    .ROW_SUM_WIDTH (ROW_SUM_WIDTH)
  ) u_multiply (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .window_valid   (window_valid),
    .window_sync    (window_sync),
    .window_pixels  (window_pixels),
    .coefficients   (coefficients),
    .shift          (shift),
    .row_valid      (row_valid),
    .row_shift      (row_shift),
    .row_sync       (row_sync),
    .row_sums       (row_sums)
  );

  adder_tree #(
    .KERNEL_MAX    (KERNEL_MAX),
    .ROW_SUM_WIDTH (ROW_SUM_WIDTH),
    .SUM_WIDTH     (SUM_WIDTH)
  ) u_adder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .row_valid (row_valid),
    .row_shift (row_shift),
    .row_sync  (row_sync),
    .row_sums  (row_sums),
    .sum_valid (sum_valid),
    .sum_shift (sum_shift),
    .sum_sync  (sum_sync),
    .sum       (sum)
  );

  round_clamp #(
    .SUM_WIDTH (SUM_WIDTH)
  ) u_round (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sum_valid    (sum_valid),
    .sum_shift    (sum_shift),
    .sum_sync     (sum_sync),
    .sum          (sum),
    .result_valid (result_valid),
    .result_sync  (result_sync),
    .result       (result)
  );

  // ==========================================================================
  // Output
  // ==========================================================================
  output_packer u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reserve      (reserve),
    .space        (output_space),
    .result_valid (result_valid),
    .result_sync  (result_sync),
    .result       (result),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_pixel    (out_pixel),
    .out_sync     (out_sync)
  );

endmodule
