// ============================================================================
// row_buffer.sv  Prefetched words of one window row
// ============================================================================

module row_buffer
  import lbp_pkg::*;
#(
  parameter int ROW        = 1,
  parameter int KERNEL_MAX = 5,
  parameter int DEPTH      = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    active,
  input  logic                    stream_enable,
  input  logic                    flush,
  input  logic                    frame_tag,
  input  logic [2:0]              kernel,
  input  logic [8:0]              line_words,
  input  logic [KERNEL_MAX*7-1:0] map,
  input  logic [3:0]              written_line,
  input  logic [8:0]              written_words,

  output logic                    acc_valid,
  output logic [BANK_BITS-1:0]    acc_bank,
  output logic [ADDRESS_BITS-1:0] acc_addr,
  output logic                    request_tag,
  input  logic                    acc_grant,
  input  logic                    rd_valid,
  input  logic [WORD_WIDTH-1:0]   rd_data,

  input  logic                    pop,
  input  logic [1:0]              lane,
  output logic                    word_present,
  output logic [PIXEL_WIDTH-1:0]  lane_pixel
);

  logic [6:0]            map_entry [8];
  logic [WORD_WIDTH-1:0] memory [DEPTH];

  logic                  stream_started;
  logic [3:0]            stream_line;
  logic [7:0]            stream_word;
  logic [2:0]            stream_slot;
  logic [2:0]            first_line;
  logic [6:0]            slot_entry;
  logic [7:0]            word_address;
  logic                  last_word;
  logic [3:0]            line_distance;
  logic                  write_done;
  logic                  start;
  logic                  issue;

  logic [2:0]            used_count;
  logic [2:0]            present_count;
  logic [2:0]            discard_count;
  logic [2:0]            used_next;
  logic [2:0]            present_next;
  logic [2:0]            discard_next;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic                  keep_word;
  logic                  drop_word;
  logic                  pop_word;
  logic [WORD_WIDTH-1:0] head_word;

  for (genvar n = 0; n < 8; n++) begin : g_map
    if (n < KERNEL_MAX) begin : g_slot
      assign map_entry[n] = map[n*7 +: 7];
    end else begin : g_none
      assign map_entry[n] = '0;
    end
  end

  // ==========================================================================
  // Read stream
  // ==========================================================================
  // Row r of output line y reads line y - r, so the stream starts at line
  // K - 1 - r and runs on through the frame, a line ahead where room allows.
  assign first_line = kernel - 3'd1 - 3'(ROW);
  assign start      = active && stream_enable && !stream_started && !flush;
  assign slot_entry = map_entry[stream_slot];
  assign last_word  = {1'b0, stream_word} == line_words - 9'd1;

  always_comb begin
    if (slot_entry[5]) begin
      word_address = {slot_entry[6], stream_word[6:0]};
    end else begin
      word_address = stream_word;
    end
  end

  // A word is read only once its write has been granted.
  assign line_distance = written_line - stream_line;
  assign write_done    = (line_distance != 4'd0 && !line_distance[3]) ||
                         (line_distance == 4'd0 && {1'b0, stream_word} < written_words);

  assign issue = stream_started && active && stream_enable && !flush && write_done &&
                 used_count < 3'(DEPTH) && (!acc_valid || acc_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_started <= 1'b0;
      stream_line    <= 4'd0;
      stream_word    <= 8'd0;
      stream_slot    <= 3'd0;
    end else if (flush) begin
      stream_started <= 1'b0;
    end else if (start) begin
      stream_started <= 1'b1;
      stream_line    <= {1'b0, first_line};
      stream_word    <= 8'd0;
      stream_slot    <= first_line;
    end else if (issue && last_word) begin
      stream_line <= stream_line + 4'd1;
      stream_word <= 8'd0;
      stream_slot <= (stream_slot == kernel - 3'd1) ? 3'd0 : stream_slot + 3'd1;
    end else if (issue) begin
      stream_word <= stream_word + 8'd1;
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid   <= 1'b0;
      acc_bank    <= '0;
      acc_addr    <= '0;
      request_tag <= 1'b0;
    end else if (issue) begin
      acc_valid   <= 1'b1;
      acc_bank    <= slot_entry[4:0];
      acc_addr    <= word_address;
      request_tag <= frame_tag;
    end else if (acc_grant) begin
      acc_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  // Every entry is counted from its request on. At a flush the words still
  // owed are counted as discards and dropped when they return.
  assign drop_word = rd_valid && (discard_count != 3'd0 || flush);
  assign keep_word = rd_valid && !drop_word;
  assign pop_word  = pop && present_count != 3'd0 && !flush;

  always_comb begin
    if (flush) begin
      present_next = 3'd0;
      discard_next = used_count - present_count - {2'd0, rd_valid};
      used_next    = discard_next;
    end else begin
      present_next = present_count + {2'd0, keep_word} - {2'd0, pop_word};
      discard_next = discard_count - {2'd0, drop_word};
      used_next    = used_count + {2'd0, issue} - {2'd0, pop_word} - {2'd0, drop_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_count    <= 3'd0;
      present_count <= 3'd0;
      discard_count <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      used_count    <= used_next;
      present_count <= present_next;
      discard_count <= discard_next;
      if (keep_word) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (flush) begin
        read_pointer <= write_pointer;
      end else if (pop_word) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = keep_word && write_pointer == 3'(n);

    lbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WORD_WIDTH-1:0] value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= rd_data;
      end
    end

    assign memory[n] = value;
  end

  always_comb begin
    head_word = '0;
    for (int n = 0; n < DEPTH; n++) begin
      if (read_pointer == 3'(n)) begin
        head_word = memory[n];
      end
    end
  end

  assign lane_pixel   = head_word[lane*PIXEL_WIDTH +: PIXEL_WIDTH];
  assign word_present = present_count != 3'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================
  return_was_requested : assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |-> used_count != present_count);

  grant_only_when_requested : assert property (@(posedge clk) disable iff (!rst_n)
    acc_grant |-> acc_valid);

endmodule
