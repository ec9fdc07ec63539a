// ============================================================================
// window_builder.sv  Framing, line storage requests and window register
// ============================================================================

module window_builder
  import lbp_pkg::*;
#(
  parameter int KERNEL_MAX = 5
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic                                         head_valid,
  input  logic [1:0]                                   head_kind,
  input  logic [PIXEL_WIDTH-1:0]                       head_data,
  input  logic [SYNC_WIDTH-1:0]                        head_sync,
  output logic                                         take,
  output logic                                         frame_start,

  input  logic [10:0]                                  active_width,
  input  logic [2:0]                                   active_kernel,
  input  logic [KERNEL_MAX*7-1:0]                      active_map,

  output logic                                         claim_valid,
  input  logic                                         claim_grant,
  output logic                                         release_valid,

  output logic [CHANNEL_COUNT-1:0]                     acc_valid,
  output logic [CHANNEL_COUNT*BANK_BITS-1:0]           acc_bank,
  output logic [CHANNEL_COUNT*ADDRESS_BITS-1:0]        acc_addr,
  output logic [WORD_WIDTH-1:0]                        wr_data,
  input  logic [CHANNEL_COUNT-1:0]                     acc_grant,
  input  logic [READ_COUNT-1:0]                        rd_valid,
  input  logic [READ_COUNT*WORD_WIDTH-1:0]             rd_data,

  output logic                                         reserve,
  input  logic                                         output_space,

  output logic                                         window_valid,
  output logic [SYNC_WIDTH-1:0]                        window_sync,
  output logic [KERNEL_MAX*KERNEL_MAX*PIXEL_WIDTH-1:0] window_pixels
);

  localparam int ROWS      = KERNEL_MAX - 1;
  localparam int ROW_DEPTH = 5;

  // ==========================================================================
  // Head decode
  // ==========================================================================
  logic head_pixel;
  logic head_config;
  logic head_frame_start;
  logic head_frame_end;
  logic head_line_start;
  logic head_next_column;

  assign head_pixel       = head_kind == KIND_PIXEL;
  assign head_config      = !head_pixel;
  assign head_frame_start = head_pixel && head_sync[0];
  assign head_frame_end   = head_sync[1];
  assign head_line_start  = head_pixel && head_sync[2] && !head_sync[0];
  assign head_next_column = head_pixel && !head_sync[2] && !head_sync[0];

  // ==========================================================================
  // Position state
  // ==========================================================================
  // The flags for the next column and line are computed a cycle ahead, so
  // the take decision reads registers only.
  logic        in_frame;
  logic        current_tag;
  logic        corrupt;
  logic [10:0] column;
  logic [2:0]  line;
  logic [2:0]  line_slot;
  logic        next_in_width;
  logic        next_output_column;
  logic        next_word_end;
  logic        next_first_output_column;
  logic        next_last_column;
  logic [1:0]  next_lane;
  logic        line_output;
  logic        line_first_output;
  logic        next_line_output;

  logic        in_line_start;
  logic        in_next_column;
  logic        needs_rows;
  logic        needs_write;
  logic        needs_output;
  logic        rows_ok;
  logic        write_space;
  logic        frame_start_ok;
  logic [1:0]  frame_in_flight;
  logic [1:0]  frame_granted;
  logic [1:0]  frame_ended;

  logic        row_active  [ROWS];
  logic        row_present [ROWS];
  logic [PIXEL_WIDTH-1:0] row_pixel [ROWS];
  logic [ROWS-1:0] row_ready;

  assign in_line_start  = in_frame && head_line_start;
  assign in_next_column = in_frame && head_next_column;

  assign needs_rows   = (in_line_start && next_line_output) ||
                        (in_next_column && next_in_width && line_output);
  assign needs_write  = in_next_column && next_in_width && next_word_end;
  assign needs_output = in_next_column && next_in_width && next_output_column && line_output;

  for (genvar r = 0; r < ROWS; r++) begin : g_ready
    assign row_active[r] = active_kernel > 3'(r + 1);
    assign row_ready[r]  = row_present[r] || !row_active[r];
  end

  // A short line leaves the row streams out of step, so the rest of that
  // frame is taken without waiting for row words. Its output is undefined.
  assign rows_ok        = corrupt || &row_ready;
  // A frame start also waits for the grant of the frame before it. A short
  // line can bring two frame starts within one claim's wait, and the one
  // grant would then be taken for the wrong frame.
  assign frame_start_ok = !frame_in_flight[!current_tag] &&
                          (!frame_in_flight[current_tag] || frame_granted[current_tag]);

  // ==========================================================================
  // Take decision
  // ==========================================================================
  assign take = head_valid &&
                (head_config ||
                 ((!needs_rows || rows_ok) &&
                  (!needs_write || write_space) &&
                  (!needs_output || output_space) &&
                  (!head_frame_start || frame_start_ok)));

  logic pixel_take;
  logic line_begin;
  logic column_step;
  logic frame_stop;
  logic flush;
  logic store_pixel;
  logic window_shift;
  logic pop_rows;
  logic push_write;
  logic [1:0] store_lane;

  assign pixel_take   = take && head_pixel;
  assign frame_start  = pixel_take && head_frame_start;
  assign line_begin   = pixel_take && in_line_start;
  assign column_step  = pixel_take && in_next_column && next_in_width;
  assign frame_stop   = pixel_take && head_frame_end && in_frame && !head_frame_start;
  assign flush        = frame_start || frame_stop;
  assign store_pixel  = frame_start || line_begin || column_step;
  assign window_shift = take && needs_rows;
  assign pop_rows     = window_shift && in_next_column && next_word_end;
  assign push_write   = take && needs_write;
  assign reserve      = take && needs_output;
  assign store_lane   = (frame_start || line_begin) ? 2'd0 : next_lane;

  // ==========================================================================
  // Position update
  // ==========================================================================
  logic [10:0] column_new;
  logic [11:0] column_after;
  logic [2:0]  line_new;
  logic [3:0]  line_after;
  logic [11:0] kernel_last;
  logic [11:0] width_last;

  always_comb begin
    column_new = column;
    line_new   = line;
    if (frame_start) begin
      column_new = 11'd0;
      line_new   = 3'd0;
    end else if (line_begin) begin
      column_new = 11'd0;
      line_new   = (line == 3'd7) ? line : line + 3'd1;
    end else if (column_step) begin
      column_new = column + 11'd1;
    end
  end

  assign column_after = {1'b0, column_new} + 12'd1;
  assign line_after   = {1'b0, line_new} + 4'd1;
  assign kernel_last  = {9'd0, active_kernel} - 12'd1;
  assign width_last   = {1'b0, active_width} - 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame                 <= 1'b0;
      current_tag              <= 1'b0;
      corrupt                  <= 1'b0;
      column                   <= 11'd0;
      line                     <= 3'd0;
      line_slot                <= 3'd0;
      next_in_width            <= 1'b0;
      next_output_column       <= 1'b0;
      next_word_end            <= 1'b0;
      next_first_output_column <= 1'b0;
      next_last_column         <= 1'b0;
      next_lane                <= 2'd0;
      line_output              <= 1'b0;
      line_first_output        <= 1'b0;
      next_line_output         <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame    <= !head_frame_end;
        current_tag <= !current_tag;
        corrupt     <= 1'b0;
        line_slot   <= 3'd0;
      end else if (frame_stop) begin
        in_frame <= 1'b0;
      end
      if (line_begin) begin
        corrupt   <= corrupt || next_in_width;
        line_slot <= (line_slot == active_kernel - 3'd1) ? 3'd0 : line_slot + 3'd1;
      end
      if (store_pixel) begin
        column                   <= column_new;
        line                     <= line_new;
        next_in_width            <= column_after < {1'b0, active_width};
        next_output_column       <= column_after >= kernel_last;
        next_word_end            <= column_after[1:0] == 2'b11;
        next_first_output_column <= column_after == kernel_last;
        next_last_column         <= column_after == width_last;
        next_lane                <= column_after[1:0];
        line_output              <= {1'b0, line_new} >= kernel_last[3:0];
        line_first_output        <= {1'b0, line_new} == kernel_last[3:0];
        next_line_output         <= line_after >= kernel_last[3:0];
      end
    end
  end

  // ==========================================================================
  // Frames in flight
  // ==========================================================================
  // Two records, indexed by a tag that alternates at each frame start. A
  // record lives from the claim to the release.
  logic       older_tag;
  logic       grant_tag;
  logic       oldest_tag;
  logic       release_ready;
  logic [1:0] write_pending;
  logic [1:0] read_pending;
  logic       stream_enable;

  assign older_tag     = !current_tag;
  assign grant_tag     = (frame_in_flight[older_tag] && !frame_granted[older_tag]) ? older_tag : current_tag;
  assign oldest_tag    = frame_in_flight[older_tag] ? older_tag : current_tag;
  assign release_ready = frame_in_flight[oldest_tag] && frame_granted[oldest_tag] && frame_ended[oldest_tag] &&
                         !write_pending[oldest_tag] && !read_pending[oldest_tag];
  assign stream_enable = in_frame && frame_granted[current_tag];

  for (genvar t = 0; t < 2; t++) begin : g_frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_in_flight[t] <= 1'b0;
        frame_granted[t]   <= 1'b0;
        frame_ended[t]     <= 1'b0;
      end else if (frame_start && older_tag == 1'(t)) begin
        frame_in_flight[t] <= 1'b1;
        frame_granted[t]   <= 1'b0;
        frame_ended[t]     <= head_frame_end;
      end else begin
        if (release_ready && oldest_tag == 1'(t)) begin
          frame_in_flight[t] <= 1'b0;
        end
        if (claim_grant && grant_tag == 1'(t)) begin
          frame_granted[t] <= 1'b1;
        end
        if (flush && current_tag == 1'(t)) begin
          frame_ended[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid   <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      claim_valid   <= frame_start;
      release_valid <= release_ready;
    end
  end

  // ==========================================================================
  // Write progress of the current frame
  // ==========================================================================
  logic [3:0] written_line;
  logic [8:0] written_words;
  logic [8:0] line_words;
  logic       write_request_tag;

  assign line_words = active_width[10:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_line  <= 4'd0;
      written_words <= 9'd0;
    end else if (frame_start) begin
      written_line  <= 4'd0;
      written_words <= 9'd0;
    end else if (acc_grant[0] && write_request_tag == current_tag) begin
      if (written_words == line_words) begin
        written_line  <= written_line + 4'd1;
        written_words <= 9'd1;
      end else begin
        written_words <= written_words + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Write words
  // ==========================================================================
  logic [PIXEL_WIDTH-1:0]  assembly [3];
  logic [6:0]              map_entry [8];
  logic [6:0]              write_entry;
  logic [7:0]              write_word;
  logic [ADDRESS_BITS-1:0] write_address;

  for (genvar n = 0; n < 8; n++) begin : g_map
    if (n < KERNEL_MAX) begin : g_slot
      assign map_entry[n] = active_map[n*7 +: 7];
    end else begin : g_none
      assign map_entry[n] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        assembly[n] <= '0;
      end
    end else if (store_pixel && store_lane != 2'd3) begin
      assembly[store_lane] <= head_data;
    end
  end

  assign write_entry = map_entry[line_slot];
  assign write_word  = column[9:2];

  always_comb begin
    if (write_entry[5]) begin
      write_address = {write_entry[6], write_word[6:0]};
    end else begin
      write_address = write_word;
    end
  end

  stripe_write_queue u_write_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push_write),
    .push_bank    (write_entry[4:0]),
    .push_address (write_address),
    .push_data    ({head_data, assembly[2], assembly[1], assembly[0]}),
    .push_tag     (current_tag),
    .space        (write_space),
    .tag_granted  (frame_granted),
    .tag_pending  (write_pending),
    .acc_valid    (acc_valid[0]),
    .acc_bank     (acc_bank[0 +: BANK_BITS]),
    .acc_addr     (acc_addr[0 +: ADDRESS_BITS]),
    .wr_data      (wr_data),
    .request_tag  (write_request_tag),
    .acc_grant    (acc_grant[0])
  );

  // ==========================================================================
  // Row streams
  // ==========================================================================
  logic [1:0]  row_lane;
  logic [ROWS-1:0] row_request_valid;
  logic [ROWS-1:0] row_request_tag;

  assign row_lane = in_line_start ? 2'd0 : next_lane;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    row_buffer #(
      .ROW        (r + 1),
      .KERNEL_MAX (KERNEL_MAX),
      .DEPTH      (ROW_DEPTH)
    ) u_row (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .active        (row_active[r]),
      .stream_enable (stream_enable),
      .flush         (flush),
      .frame_tag     (current_tag),
      .kernel        (active_kernel),
      .line_words    (line_words),
      .map           (active_map),
      .written_line  (written_line),
      .written_words (written_words),
      .acc_valid     (row_request_valid[r]),
      .acc_bank      (acc_bank[(r+1)*BANK_BITS +: BANK_BITS]),
      .acc_addr      (acc_addr[(r+1)*ADDRESS_BITS +: ADDRESS_BITS]),
      .request_tag   (row_request_tag[r]),
      .acc_grant     (acc_grant[r+1]),
      .rd_valid      (rd_valid[r]),
      .rd_data       (rd_data[r*WORD_WIDTH +: WORD_WIDTH]),
      .pop           (pop_rows && row_active[r]),
      .lane          (row_lane),
      .word_present  (row_present[r]),
      .lane_pixel    (row_pixel[r])
    );
  end

  assign acc_valid[ROWS:1] = row_request_valid;

  for (genvar c = ROWS + 1; c < CHANNEL_COUNT; c++) begin : g_unused_channel
    assign acc_valid[c]                          = 1'b0;
    assign acc_bank[c*BANK_BITS +: BANK_BITS]    = '0;
    assign acc_addr[c*ADDRESS_BITS +: ADDRESS_BITS] = '0;
  end

  assign read_pending[0] = |(row_request_valid & ~row_request_tag);
  assign read_pending[1] = |(row_request_valid & row_request_tag);

  // ==========================================================================
  // Window register
  // ==========================================================================
  logic [PIXEL_WIDTH-1:0] column_value [KERNEL_MAX];
  logic [PIXEL_WIDTH-1:0] window [KERNEL_MAX][KERNEL_MAX];
  logic [SYNC_WIDTH-1:0]  output_sync;
  logic                   window_clk;

  assign column_value[0] = head_data;

  for (genvar r = 0; r < ROWS; r++) begin : g_column
    assign column_value[r+1] = (row_active[r] && row_present[r]) ? row_pixel[r] : '0;
  end

  assign output_sync[0] = line_first_output && next_first_output_column;
  assign output_sync[1] = next_last_column && head_frame_end;
  assign output_sync[2] = next_first_output_column;
  assign output_sync[3] = next_last_column;

  lbp_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sync <= '0;
      for (int a = 0; a < KERNEL_MAX; a++) begin
        for (int b = 0; b < KERNEL_MAX; b++) begin
          window[a][b] <= '0;
        end
      end
    end else begin
      window_sync <= output_sync;
      for (int a = 0; a < KERNEL_MAX; a++) begin
        window[a][0] <= column_value[a];
        for (int b = 1; b < KERNEL_MAX; b++) begin
          window[a][b] <= window[a][b-1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= reserve;
    end
  end

  for (genvar a = 0; a < KERNEL_MAX; a++) begin : g_window_row
    for (genvar b = 0; b < KERNEL_MAX; b++) begin : g_window_column
      assign window_pixels[(a*KERNEL_MAX+b)*PIXEL_WIDTH +: PIXEL_WIDTH] = window[a][b];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  output_reserved : assert property (@(posedge clk) disable iff (!rst_n)
    reserve |-> output_space);

  write_reserved : assert property (@(posedge clk) disable iff (!rst_n)
    push_write |-> write_space);

  rows_present_at_take : assert property (@(posedge clk) disable iff (!rst_n)
    (window_shift && !corrupt) |-> &row_ready);

  frame_start_allowed : assert property (@(posedge clk) disable iff (!rst_n)
    frame_start |-> !frame_in_flight[older_tag]);

  take_only_with_head : assert property (@(posedge clk) disable iff (!rst_n)
    take |-> head_valid);

  grant_has_claim : assert property (@(posedge clk) disable iff (!rst_n)
    claim_grant |-> frame_in_flight[grant_tag] && !frame_granted[grant_tag]);

endmodule
