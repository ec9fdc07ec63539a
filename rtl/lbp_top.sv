// ============================================================================
// lbp_top.sv  Line-buffer pool, allocator, crossbars and four stripes
// ============================================================================

module lbp_top
  import lbp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic [3:0]  config_error,

  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [11:0] in0_pixel,
  input  logic [3:0]  in0_sync,
  output logic        out0_valid,
  input  logic        out0_ready,
  output logic [11:0] out0_pixel,
  output logic [3:0]  out0_sync,

  input  logic        in1_valid,
  output logic        in1_ready,
  input  logic [11:0] in1_pixel,
  input  logic [3:0]  in1_sync,
  output logic        out1_valid,
  input  logic        out1_ready,
  output logic [11:0] out1_pixel,
  output logic [3:0]  out1_sync,

  input  logic        in2_valid,
  output logic        in2_ready,
  input  logic [11:0] in2_pixel,
  input  logic [3:0]  in2_sync,
  output logic        out2_valid,
  input  logic        out2_ready,
  output logic [11:0] out2_pixel,
  output logic [3:0]  out2_sync,

  input  logic        in3_valid,
  output logic        in3_ready,
  input  logic [11:0] in3_pixel,
  input  logic [3:0]  in3_sync,
  output logic        out3_valid,
  input  logic        out3_ready,
  output logic [11:0] out3_pixel,
  output logic [3:0]  out3_sync
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic sync_rst_n;

  lbp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // ==========================================================================
  // Stripe signals
  // ==========================================================================

  logic [STRIPE_COUNT-1:0]                                input_valid;
  logic [STRIPE_COUNT-1:0]                                input_ready;
  logic [STRIPE_COUNT-1:0][PIXEL_WIDTH-1:0]               input_pixel;
  logic [STRIPE_COUNT-1:0][SYNC_WIDTH-1:0]                input_sync;
  logic [STRIPE_COUNT-1:0]                                flow_allowed;

  logic [STRIPE_COUNT-1:0]                                buffer_valid;
  logic [STRIPE_COUNT-1:0]                                buffer_taken;
  logic [STRIPE_COUNT-1:0][PIXEL_WIDTH-1:0]               buffer_pixel;
  logic [STRIPE_COUNT-1:0][SYNC_WIDTH-1:0]                buffer_sync;

  logic [STRIPE_COUNT-1:0]                                beat_valid;
  logic [STRIPE_COUNT-1:0][1:0]                           beat_kind;
  logic [STRIPE_COUNT-1:0][PIXEL_WIDTH-1:0]               beat_data;
  logic [STRIPE_COUNT-1:0][SYNC_WIDTH-1:0]                beat_sync;
  logic [STRIPE_COUNT-1:0]                                beat_drop;
  logic [STRIPE_COUNT-1:0]                                beat_credit;
  logic [STRIPE_COUNT-1:0]                                beat_backlog;

  logic [STRIPE_COUNT-1:0][CHANNEL_COUNT-1:0]             acc_valid;
  logic [STRIPE_COUNT-1:0][CHANNEL_COUNT*BANK_BITS-1:0]   acc_bank;
  logic [STRIPE_COUNT-1:0][CHANNEL_COUNT*ADDRESS_BITS-1:0] acc_addr;
  logic [STRIPE_COUNT-1:0][WORD_WIDTH-1:0]                wr_data;
  logic [STRIPE_COUNT-1:0][CHANNEL_COUNT-1:0]             acc_grant;
  logic [STRIPE_COUNT-1:0][READ_COUNT-1:0]                rd_valid;
  logic [STRIPE_COUNT-1:0][READ_COUNT*WORD_WIDTH-1:0]     rd_data;
  logic [STRIPE_COUNT-1:0]                                claim_valid;
  logic [STRIPE_COUNT-1:0][HALF_BANK_COUNT-1:0]           claim_mask;
  logic [STRIPE_COUNT-1:0]                                claim_grant;
  logic [STRIPE_COUNT-1:0]                                release_valid;

  logic [STRIPE_COUNT:0][7:0]                             scan_chain;

  assign input_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign input_pixel = {in3_pixel, in2_pixel, in1_pixel, in0_pixel};
  assign input_sync  = {in3_sync, in2_sync, in1_sync, in0_sync};
  assign in0_ready = input_ready[0];
  assign in1_ready = input_ready[1];
  assign in2_ready = input_ready[2];
  assign in3_ready = input_ready[3];

  // ==========================================================================
  // Input buffers and packet decoders
  // ==========================================================================

  lbp_input_buffer u_input0 (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .in_valid     (input_valid[0]),
    .in_ready     (input_ready[0]),
    .in_pixel     (input_pixel[0]),
    .in_sync      (input_sync[0]),
    .flow_allowed (flow_allowed[0]),
    .beat_valid   (buffer_valid[0]),
    .beat_taken   (buffer_taken[0]),
    .beat_pixel   (buffer_pixel[0]),
    .beat_sync    (buffer_sync[0])
  );

  lbp_packet_decoder u_decoder0 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .in_beat_valid (buffer_valid[0]),
    .in_beat_taken (buffer_taken[0]),
    .in_beat_pixel (buffer_pixel[0]),
    .in_beat_sync  (buffer_sync[0]),
    .flow_allowed  (flow_allowed[0]),
    .beat_valid    (beat_valid[0]),
    .beat_kind     (beat_kind[0]),
    .beat_data     (beat_data[0]),
    .beat_sync     (beat_sync[0]),
    .beat_drop     (beat_drop[0]),
    .beat_credit   (beat_credit[0]),
    .beat_backlog  (beat_backlog[0])
  );

  lbp_input_buffer u_input1 (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .in_valid     (input_valid[1]),
    .in_ready     (input_ready[1]),
    .in_pixel     (input_pixel[1]),
    .in_sync      (input_sync[1]),
    .flow_allowed (flow_allowed[1]),
    .beat_valid   (buffer_valid[1]),
    .beat_taken   (buffer_taken[1]),
    .beat_pixel   (buffer_pixel[1]),
    .beat_sync    (buffer_sync[1])
  );

  lbp_packet_decoder u_decoder1 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .in_beat_valid (buffer_valid[1]),
    .in_beat_taken (buffer_taken[1]),
    .in_beat_pixel (buffer_pixel[1]),
    .in_beat_sync  (buffer_sync[1]),
    .flow_allowed  (flow_allowed[1]),
    .beat_valid    (beat_valid[1]),
    .beat_kind     (beat_kind[1]),
    .beat_data     (beat_data[1]),
    .beat_sync     (beat_sync[1]),
    .beat_drop     (beat_drop[1]),
    .beat_credit   (beat_credit[1]),
    .beat_backlog  (beat_backlog[1])
  );

  lbp_input_buffer u_input2 (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .in_valid     (input_valid[2]),
    .in_ready     (input_ready[2]),
    .in_pixel     (input_pixel[2]),
    .in_sync      (input_sync[2]),
    .flow_allowed (flow_allowed[2]),
    .beat_valid   (buffer_valid[2]),
    .beat_taken   (buffer_taken[2]),
    .beat_pixel   (buffer_pixel[2]),
    .beat_sync    (buffer_sync[2])
  );

  lbp_packet_decoder u_decoder2 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .in_beat_valid (buffer_valid[2]),
    .in_beat_taken (buffer_taken[2]),
    .in_beat_pixel (buffer_pixel[2]),
    .in_beat_sync  (buffer_sync[2]),
    .flow_allowed  (flow_allowed[2]),
    .beat_valid    (beat_valid[2]),
    .beat_kind     (beat_kind[2]),
    .beat_data     (beat_data[2]),
    .beat_sync     (beat_sync[2]),
    .beat_drop     (beat_drop[2]),
    .beat_credit   (beat_credit[2]),
    .beat_backlog  (beat_backlog[2])
  );

  lbp_input_buffer u_input3 (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .in_valid     (input_valid[3]),
    .in_ready     (input_ready[3]),
    .in_pixel     (input_pixel[3]),
    .in_sync      (input_sync[3]),
    .flow_allowed (flow_allowed[3]),
    .beat_valid   (buffer_valid[3]),
    .beat_taken   (buffer_taken[3]),
    .beat_pixel   (buffer_pixel[3]),
    .beat_sync    (buffer_sync[3])
  );

  lbp_packet_decoder u_decoder3 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .in_beat_valid (buffer_valid[3]),
    .in_beat_taken (buffer_taken[3]),
    .in_beat_pixel (buffer_pixel[3]),
    .in_beat_sync  (buffer_sync[3]),
    .flow_allowed  (flow_allowed[3]),
    .beat_valid    (beat_valid[3]),
    .beat_kind     (beat_kind[3]),
    .beat_data     (beat_data[3]),
    .beat_sync     (beat_sync[3]),
    .beat_drop     (beat_drop[3]),
    .beat_credit   (beat_credit[3]),
    .beat_backlog  (beat_backlog[3])
  );

  // ==========================================================================
  // Stripe pipelines
  // ==========================================================================

  // The chains pass through the partitions, and the top's own segment is
  // inserted ahead of them when the chains are stitched. Each chain enters
  // u_stripe0 from a flip-flop of its own, which the stitching puts last in
  // the top's segment, so that no partition input is rewired after
  // synthesis. The stripe index selects the partition's reset bank map,
  // since all four are one block.
  logic [7:0] scan_entry;

  always_ff @(posedge clk) begin
    scan_entry <= scan_in;
  end

  assign scan_chain[0] = scan_entry;
  assign scan_out      = scan_chain[STRIPE_COUNT];

  stripe_pipeline u_stripe0 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .stripe_index  (2'd0),
    .beat_valid    (beat_valid[0]),
    .beat_kind     (beat_kind[0]),
    .beat_data     (beat_data[0]),
    .beat_sync     (beat_sync[0]),
    .beat_drop     (beat_drop[0]),
    .beat_credit   (beat_credit[0]),
    .beat_backlog  (beat_backlog[0]),
    .acc_valid     (acc_valid[0]),
    .acc_bank      (acc_bank[0]),
    .acc_addr      (acc_addr[0]),
    .wr_data       (wr_data[0]),
    .acc_grant     (acc_grant[0]),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data[0]),
    .claim_valid   (claim_valid[0]),
    .claim_mask    (claim_mask[0]),
    .claim_grant   (claim_grant[0]),
    .release_valid (release_valid[0]),
    .config_error  (config_error[0]),
    .out_valid     (out0_valid),
    .out_ready     (out0_ready),
    .out_pixel     (out0_pixel),
    .out_sync      (out0_sync)
  );

  stripe_pipeline u_stripe1 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .stripe_index  (2'd1),
    .beat_valid    (beat_valid[1]),
    .beat_kind     (beat_kind[1]),
    .beat_data     (beat_data[1]),
    .beat_sync     (beat_sync[1]),
    .beat_drop     (beat_drop[1]),
    .beat_credit   (beat_credit[1]),
    .beat_backlog  (beat_backlog[1]),
    .acc_valid     (acc_valid[1]),
    .acc_bank      (acc_bank[1]),
    .acc_addr      (acc_addr[1]),
    .wr_data       (wr_data[1]),
    .acc_grant     (acc_grant[1]),
    .rd_valid      (rd_valid[1]),
    .rd_data       (rd_data[1]),
    .claim_valid   (claim_valid[1]),
    .claim_mask    (claim_mask[1]),
    .claim_grant   (claim_grant[1]),
    .release_valid (release_valid[1]),
    .config_error  (config_error[1]),
    .out_valid     (out1_valid),
    .out_ready     (out1_ready),
    .out_pixel     (out1_pixel),
    .out_sync      (out1_sync)
  );

  stripe_pipeline u_stripe2 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .stripe_index  (2'd2),
    .beat_valid    (beat_valid[2]),
    .beat_kind     (beat_kind[2]),
    .beat_data     (beat_data[2]),
    .beat_sync     (beat_sync[2]),
    .beat_drop     (beat_drop[2]),
    .beat_credit   (beat_credit[2]),
    .beat_backlog  (beat_backlog[2]),
    .acc_valid     (acc_valid[2]),
    .acc_bank      (acc_bank[2]),
    .acc_addr      (acc_addr[2]),
    .wr_data       (wr_data[2]),
    .acc_grant     (acc_grant[2]),
    .rd_valid      (rd_valid[2]),
    .rd_data       (rd_data[2]),
    .claim_valid   (claim_valid[2]),
    .claim_mask    (claim_mask[2]),
    .claim_grant   (claim_grant[2]),
    .release_valid (release_valid[2]),
    .config_error  (config_error[2]),
    .out_valid     (out2_valid),
    .out_ready     (out2_ready),
    .out_pixel     (out2_pixel),
    .out_sync      (out2_sync)
  );

  stripe_pipeline u_stripe3 (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .stripe_index  (2'd3),
    .beat_valid    (beat_valid[3]),
    .beat_kind     (beat_kind[3]),
    .beat_data     (beat_data[3]),
    .beat_sync     (beat_sync[3]),
    .beat_drop     (beat_drop[3]),
    .beat_credit   (beat_credit[3]),
    .beat_backlog  (beat_backlog[3]),
    .acc_valid     (acc_valid[3]),
    .acc_bank      (acc_bank[3]),
    .acc_addr      (acc_addr[3]),
    .wr_data       (wr_data[3]),
    .acc_grant     (acc_grant[3]),
    .rd_valid      (rd_valid[3]),
    .rd_data       (rd_data[3]),
    .claim_valid   (claim_valid[3]),
    .claim_mask    (claim_mask[3]),
    .claim_grant   (claim_grant[3]),
    .release_valid (release_valid[3]),
    .config_error  (config_error[3]),
    .out_valid     (out3_valid),
    .out_ready     (out3_ready),
    .out_pixel     (out3_pixel),
    .out_sync      (out3_sync)
  );

  // ==========================================================================
  // Allocator
  // ==========================================================================

  logic [HALF_BANK_COUNT-1:0][STRIPE_COUNT-1:0] half_owned;

  lbp_bank_allocator u_allocator (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .claim_valid   (claim_valid),
    .claim_mask    (claim_mask),
    .claim_grant   (claim_grant),
    .release_valid (release_valid),
    .half_owned    (half_owned)
  );

  // ==========================================================================
  // Write lines
  // ==========================================================================

  // Stripes 2p and 2p + 1 write in opposite parities and share write line p,
  // so every bank sees two write words instead of four
  localparam int WRITE_LINES = STRIPE_COUNT / 2;

  logic [WRITE_LINES-1:0][WORD_WIDTH-1:0] write_line;
  logic [WRITE_LINES-1:0]                 write_odd;

  // Each write line's select has its own copy of the slot parity, placed
  // with the select, because one register's net across the die set the
  // worst setup path into the bank input registers.
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      write_odd <= '0;
    end else begin
      write_odd <= ~write_odd;
    end
  end

  for (genvar p = 0; p < WRITE_LINES; p++) begin : g_write
    assign write_line[p] = write_odd[p] ? wr_data[2*p] : wr_data[2*p+1];
  end

  // ==========================================================================
  // Bank tiers
  // ==========================================================================

  // Requester 5s + c is channel c of stripe s, so the stripe buses line up
  // with the tiers' request ports. Tier 2 holds the last six banks.
  localparam int READ_LINES = 2;
  localparam int LINE_COUNT = STRIPE_COUNT * READ_LINES;
  localparam int LAST_BANKS = BANK_COUNT - 2 * TIER_SIZE;

  logic [BANK_COUNT-1:0]                                  bank_valid;
  logic [BANK_COUNT-1:0]                                  bank_write;
  logic [BANK_COUNT-1:0][ADDRESS_BITS-1:0]                bank_address;
  logic [BANK_COUNT-1:0][WORD_WIDTH-1:0]                  bank_data;
  logic [BANK_COUNT-1:0][WORD_WIDTH-1:0]                  bank_read_data;

  logic [TIER_COUNT-1:0][REQUESTER_COUNT-1:0]             tier_grant;
  logic [TIER_COUNT-1:0][STRIPE_COUNT*READ_COUNT-1:0]     tier_captured;
  logic [TIER_COUNT-1:0]                                  tier_slot_odd;
  logic [LINE_COUNT-1:0][WORD_WIDTH-1:0]                  tier0_line_in;
  logic [LINE_COUNT-1:0][WORD_WIDTH-1:0]                  tier0_line_out;
  logic [LINE_COUNT-1:0][WORD_WIDTH-1:0]                  tier1_line_in;
  logic [LINE_COUNT-1:0][WORD_WIDTH-1:0]                  tier1_line_out;
  logic [LINE_COUNT-1:0][WORD_WIDTH-1:0]                  tier2_line_in;
  logic [LINE_COUNT-1:0][WORD_WIDTH-1:0]                  tier2_line_out;
  logic [LINE_COUNT-1:0][WORD_WIDTH-1:0]                  chained_word;

  lbp_bank_tier #(
    .FIRST (0),
    .BANKS (TIER_SIZE),
    .LINES (READ_LINES)
  ) u_tier0 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .access_valid   (acc_valid),
    .access_bank    (acc_bank),
    .access_address (acc_addr),
    .write_line     (write_line),
    .half_owned     (half_owned),
    .tier_grant     (tier_grant[0]),
    .slot_odd       (tier_slot_odd[0]),
    .bank_valid     (bank_valid[0 +: TIER_SIZE]),
    .bank_write     (bank_write[0 +: TIER_SIZE]),
    .bank_address   (bank_address[0 +: TIER_SIZE]),
    .bank_data      (bank_data[0 +: TIER_SIZE]),
    .bank_read_data (bank_read_data[0 +: TIER_SIZE]),
    .line_in        (tier0_line_in),
    .line_out       (tier0_line_out),
    .tier_captured  (tier_captured[0])
  );

  lbp_bank_tier #(
    .FIRST (TIER_SIZE),
    .BANKS (TIER_SIZE),
    .LINES (READ_LINES)
  ) u_tier1 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .access_valid   (acc_valid),
    .access_bank    (acc_bank),
    .access_address (acc_addr),
    .write_line     (write_line),
    .half_owned     (half_owned),
    .tier_grant     (tier_grant[1]),
    .slot_odd       (tier_slot_odd[1]),
    .bank_valid     (bank_valid[TIER_SIZE +: TIER_SIZE]),
    .bank_write     (bank_write[TIER_SIZE +: TIER_SIZE]),
    .bank_address   (bank_address[TIER_SIZE +: TIER_SIZE]),
    .bank_data      (bank_data[TIER_SIZE +: TIER_SIZE]),
    .bank_read_data (bank_read_data[TIER_SIZE +: TIER_SIZE]),
    .line_in        (tier1_line_in),
    .line_out       (tier1_line_out),
    .tier_captured  (tier_captured[1])
  );

  lbp_bank_tier #(
    .FIRST (2 * TIER_SIZE),
    .BANKS (LAST_BANKS),
    .LINES (READ_LINES)
  ) u_tier2 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .access_valid   (acc_valid),
    .access_bank    (acc_bank),
    .access_address (acc_addr),
    .write_line     (write_line),
    .half_owned     (half_owned),
    .tier_grant     (tier_grant[2]),
    .slot_odd       (tier_slot_odd[2]),
    .bank_valid     (bank_valid[2*TIER_SIZE +: LAST_BANKS]),
    .bank_write     (bank_write[2*TIER_SIZE +: LAST_BANKS]),
    .bank_address   (bank_address[2*TIER_SIZE +: LAST_BANKS]),
    .bank_data      (bank_data[2*TIER_SIZE +: LAST_BANKS]),
    .bank_read_data (bank_read_data[2*TIER_SIZE +: LAST_BANKS]),
    .line_in        (tier2_line_in),
    .line_out       (tier2_line_out),
    .tier_captured  (tier_captured[2])
  );

  // Only the tier of the bank asked can grant a channel
  assign acc_grant = tier_grant[0] | tier_grant[1] | tier_grant[2];

  // All five parity copies leave reset together and toggle every cycle
  for (genvar p = 0; p < WRITE_LINES; p++) begin : g_parity_check
    for (genvar t = 0; t < TIER_COUNT; t++) begin : g_tier
      assert property (@(posedge clk) disable iff (!sync_rst_n) write_odd[p] == tier_slot_odd[t]);
    end
  end

  // One grant per line and cycle
  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_shared
    for (genvar a = 0; a < READ_LINES; a++) begin : g_line
      assert property (@(posedge clk) disable iff (!sync_rst_n) !(acc_grant[s][a+1] && acc_grant[s][a+1+READ_LINES]));
    end
  end

  // A line's word passes from tier to tier toward its stripe: north to
  // u_stripe0 and u_stripe1, south to u_stripe2 and u_stripe3
  for (genvar l = 0; l < LINE_COUNT; l++) begin : g_chain
    if (l < LINE_COUNT / 2) begin : g_north
      assign tier2_line_in[l] = '0;
      assign tier1_line_in[l] = tier2_line_out[l];
      assign tier0_line_in[l] = tier1_line_out[l];
      assign chained_word[l]  = tier0_line_out[l];
    end else begin : g_south
      assign tier0_line_in[l] = '0;
      assign tier1_line_in[l] = tier0_line_out[l];
      assign tier2_line_in[l] = tier1_line_out[l];
      assign chained_word[l]  = tier2_line_out[l];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  lbp_bank u_bank0 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[0]),
    .access_write   (bank_write[0]),
    .access_address (bank_address[0]),
    .access_data    (bank_data[0]),
    .read_data      (bank_read_data[0])
  );

  lbp_bank u_bank1 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[1]),
    .access_write   (bank_write[1]),
    .access_address (bank_address[1]),
    .access_data    (bank_data[1]),
    .read_data      (bank_read_data[1])
  );

  lbp_bank u_bank2 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[2]),
    .access_write   (bank_write[2]),
    .access_address (bank_address[2]),
    .access_data    (bank_data[2]),
    .read_data      (bank_read_data[2])
  );

  lbp_bank u_bank3 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[3]),
    .access_write   (bank_write[3]),
    .access_address (bank_address[3]),
    .access_data    (bank_data[3]),
    .read_data      (bank_read_data[3])
  );

  lbp_bank u_bank4 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[4]),
    .access_write   (bank_write[4]),
    .access_address (bank_address[4]),
    .access_data    (bank_data[4]),
    .read_data      (bank_read_data[4])
  );

  lbp_bank u_bank5 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[5]),
    .access_write   (bank_write[5]),
    .access_address (bank_address[5]),
    .access_data    (bank_data[5]),
    .read_data      (bank_read_data[5])
  );

  lbp_bank u_bank6 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[6]),
    .access_write   (bank_write[6]),
    .access_address (bank_address[6]),
    .access_data    (bank_data[6]),
    .read_data      (bank_read_data[6])
  );

  lbp_bank u_bank7 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[7]),
    .access_write   (bank_write[7]),
    .access_address (bank_address[7]),
    .access_data    (bank_data[7]),
    .read_data      (bank_read_data[7])
  );

  lbp_bank u_bank8 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[8]),
    .access_write   (bank_write[8]),
    .access_address (bank_address[8]),
    .access_data    (bank_data[8]),
    .read_data      (bank_read_data[8])
  );

  lbp_bank u_bank9 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[9]),
    .access_write   (bank_write[9]),
    .access_address (bank_address[9]),
    .access_data    (bank_data[9]),
    .read_data      (bank_read_data[9])
  );

  lbp_bank u_bank10 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[10]),
    .access_write   (bank_write[10]),
    .access_address (bank_address[10]),
    .access_data    (bank_data[10]),
    .read_data      (bank_read_data[10])
  );

  lbp_bank u_bank11 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[11]),
    .access_write   (bank_write[11]),
    .access_address (bank_address[11]),
    .access_data    (bank_data[11]),
    .read_data      (bank_read_data[11])
  );

  lbp_bank u_bank12 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[12]),
    .access_write   (bank_write[12]),
    .access_address (bank_address[12]),
    .access_data    (bank_data[12]),
    .read_data      (bank_read_data[12])
  );

  lbp_bank u_bank13 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[13]),
    .access_write   (bank_write[13]),
    .access_address (bank_address[13]),
    .access_data    (bank_data[13]),
    .read_data      (bank_read_data[13])
  );

  lbp_bank u_bank14 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[14]),
    .access_write   (bank_write[14]),
    .access_address (bank_address[14]),
    .access_data    (bank_data[14]),
    .read_data      (bank_read_data[14])
  );

  lbp_bank u_bank15 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[15]),
    .access_write   (bank_write[15]),
    .access_address (bank_address[15]),
    .access_data    (bank_data[15]),
    .read_data      (bank_read_data[15])
  );

  lbp_bank u_bank16 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[16]),
    .access_write   (bank_write[16]),
    .access_address (bank_address[16]),
    .access_data    (bank_data[16]),
    .read_data      (bank_read_data[16])
  );

  lbp_bank u_bank17 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[17]),
    .access_write   (bank_write[17]),
    .access_address (bank_address[17]),
    .access_data    (bank_data[17]),
    .read_data      (bank_read_data[17])
  );

  lbp_bank u_bank18 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[18]),
    .access_write   (bank_write[18]),
    .access_address (bank_address[18]),
    .access_data    (bank_data[18]),
    .read_data      (bank_read_data[18])
  );

  lbp_bank u_bank19 (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[19]),
    .access_write   (bank_write[19]),
    .access_address (bank_address[19]),
    .access_data    (bank_data[19]),
    .read_data      (bank_read_data[19])
  );

  // ==========================================================================
  // Read crossbar
  // ==========================================================================

  // Two read lines per stripe: line A carries rows 1 and 3, line B rows 2 and 4.
  // Each line register drives both of its rd_data pin groups, and the
  // partition takes a word only on its own channel's rd_valid.
  logic [LINE_COUNT-1:0][WORD_WIDTH-1:0] line_data;

  lbp_read_crossbar #(
    .LINES (READ_LINES)
  ) u_read_crossbar (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .tier_captured (tier_captured),
    .chained_word  (chained_word),
    .channel_valid (rd_valid),
    .line_data     (line_data)
  );

  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_read
    for (genvar r = 0; r < READ_COUNT; r++) begin : g_row
      assign rd_data[s][r*WORD_WIDTH +: WORD_WIDTH] = line_data[READ_LINES*s+r%READ_LINES];
    end
  end

endmodule
