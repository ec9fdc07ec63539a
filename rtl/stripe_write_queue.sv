// ============================================================================
// stripe_write_queue.sv  Line write words waiting for the bank
// ============================================================================

module stripe_write_queue
  import lbp_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [BANK_BITS-1:0]    push_bank,
  input  logic [ADDRESS_BITS-1:0] push_address,
  input  logic [WORD_WIDTH-1:0]   push_data,
  input  logic                    push_tag,
  output logic                    space,

  input  logic [1:0]              tag_granted,
  output logic [1:0]              tag_pending,

  output logic                    acc_valid,
  output logic [BANK_BITS-1:0]    acc_bank,
  output logic [ADDRESS_BITS-1:0] acc_addr,
  output logic [WORD_WIDTH-1:0]   wr_data,
  output logic                    request_tag,
  input  logic                    acc_grant
);

  localparam int ENTRY_WIDTH = 1 + BANK_BITS + ADDRESS_BITS + WORD_WIDTH;

  typedef logic [ENTRY_WIDTH-1:0] entry_t;

  entry_t     incoming;
  entry_t     entry [DEPTH];
  logic       entry_valid [DEPTH];
  entry_t     head;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       head_tag;
  logic       head_valid;
  logic       request_free;
  logic       load;

  assign incoming = {push_tag, push_bank, push_address, push_data};
  always_comb begin
    head       = '0;
    head_valid = 1'b0;
    for (int n = 0; n < DEPTH; n++) begin
      if (read_pointer == 2'(n)) begin
        head       = entry[n];
        head_valid = entry_valid[n];
      end
    end
  end

  assign head_tag = head[ENTRY_WIDTH-1];

  // ==========================================================================
  // Head to request register
  // ==========================================================================
  // A frame's words wait at the head until its claim is granted.
  assign request_free = !acc_valid || acc_grant;
  assign load         = head_valid && tag_granted[head_tag] && request_free;

  always_comb begin
    count_next = count;
    if (push && !load) begin
      count_next = count + 3'd1;
    end else if (load && !push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      space         <= 1'b1;
    end else begin
      count <= count_next;
      space <= count_next < 3'(DEPTH);
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (load) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && write_pointer == 2'(n);

    lbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    entry_t value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= incoming;
      end
    end

    assign entry[n] = value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[n] <= 1'b0;
      end else if (entry_load) begin
        entry_valid[n] <= 1'b1;
      end else if (load && read_pointer == 2'(n)) begin
        entry_valid[n] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================
  logic request_clk;

  lbp_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else if (load) begin
      acc_valid <= 1'b1;
    end else if (acc_grant) begin
      acc_valid <= 1'b0;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_tag <= 1'b0;
      acc_bank    <= '0;
      acc_addr    <= '0;
      wr_data     <= '0;
    end else begin
      {request_tag, acc_bank, acc_addr, wr_data} <= head;
    end
  end

  // ==========================================================================
  // Writes still owed per frame tag
  // ==========================================================================
  always_comb begin
    tag_pending[0] = acc_valid && !request_tag;
    tag_pending[1] = acc_valid && request_tag;
    for (int n = 0; n < DEPTH; n++) begin
      tag_pending[0] = tag_pending[0] || (entry_valid[n] && !entry[n][ENTRY_WIDTH-1]);
      tag_pending[1] = tag_pending[1] || (entry_valid[n] && entry[n][ENTRY_WIDTH-1]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  push_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !entry_valid[write_pointer]);

  grant_only_when_requested : assert property (@(posedge clk) disable iff (!rst_n)
    acc_grant |-> acc_valid);

endmodule
