// ============================================================================
// stripe_input_queue.sv  Partition input queue with credit return
// ============================================================================

module stripe_input_queue
  import lbp_pkg::*;
#(
  parameter int DEPTH = BEAT_CREDITS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   beat_valid,
  input  logic [1:0]             beat_kind,
  input  logic [PIXEL_WIDTH-1:0] beat_data,
  input  logic [SYNC_WIDTH-1:0]  beat_sync,
  input  logic                   beat_drop,

  input  logic                   take,
  output logic                   head_valid,
  output logic [1:0]             head_kind,
  output logic [PIXEL_WIDTH-1:0] head_data,
  output logic [SYNC_WIDTH-1:0]  head_sync,
  output logic                   head_drop,

  output logic                   beat_credit,
  output logic                   beat_backlog
);

  localparam int ENTRY_WIDTH  = 2 + PIXEL_WIDTH + SYNC_WIDTH + 1;
  localparam int BUFFER_DEPTH = DEPTH - 1;

  typedef logic [ENTRY_WIDTH-1:0] entry_t;

  entry_t     incoming;
  entry_t     head;
  entry_t     buffer_head;
  entry_t     buffer [BUFFER_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] buffer_count;
  logic [2:0] buffer_count_next;
  logic       head_valid_next;
  logic [3:0] occupancy_next;
  logic       head_free;
  logic       buffer_empty;
  logic       head_from_buffer;
  logic       head_from_input;
  logic       buffer_push;

  assign incoming = {beat_kind, beat_data, beat_sync, beat_drop};

  always_comb begin
    buffer_head = '0;
    for (int n = 0; n < BUFFER_DEPTH; n++) begin
      if (read_pointer == 3'(n)) begin
        buffer_head = buffer[n];
      end
    end
  end

  // ==========================================================================
  // Head and buffer moves
  // ==========================================================================
  assign head_free        = !head_valid || take;
  assign buffer_empty     = buffer_count == 3'd0;
  assign head_from_buffer = head_free && !buffer_empty;
  assign head_from_input  = head_free && buffer_empty && beat_valid;
  assign buffer_push      = beat_valid && !head_from_input;

  always_comb begin
    buffer_count_next = buffer_count;
    if (buffer_push && !head_from_buffer) begin
      buffer_count_next = buffer_count + 3'd1;
    end else if (head_from_buffer && !buffer_push) begin
      buffer_count_next = buffer_count - 3'd1;
    end
  end

  assign head_valid_next = head_free ? (head_from_buffer || head_from_input) : 1'b1;

  // Backlog means a beat stays queued that arrived before this cycle.
  assign occupancy_next = {1'b0, buffer_count_next} + {3'd0, head_valid_next};

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      head          <= '0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      buffer_count  <= 3'd0;
      beat_credit   <= 1'b0;
      beat_backlog  <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      buffer_count <= buffer_count_next;
      beat_credit  <= head_valid && take;
      beat_backlog <= occupancy_next > {3'd0, beat_valid};
      if (head_from_buffer) begin
        head <= buffer_head;
      end else if (head_from_input) begin
        head <= incoming;
      end
      if (buffer_push) begin
        write_pointer <= (write_pointer == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (head_from_buffer) begin
        read_pointer <= (read_pointer == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  for (genvar n = 0; n < BUFFER_DEPTH; n++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer[n] <= '0;
      end else if (buffer_push && write_pointer == 3'(n)) begin
        buffer[n] <= incoming;
      end
    end
  end

  assign {head_kind, head_data, head_sync, head_drop} = head;

  // ==========================================================================
  // Checks
  // ==========================================================================
  overflow_never : assert property (@(posedge clk) disable iff (!rst_n)
    buffer_push |-> (buffer_count != 3'(BUFFER_DEPTH)) || head_from_buffer);

endmodule
