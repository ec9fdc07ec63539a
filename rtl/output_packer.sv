// ============================================================================
// output_packer.sv  Output FIFO with reservations and output register
// ============================================================================

module output_packer
  import lbp_pkg::*;
#(
  parameter int DEPTH = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   reserve,
  output logic                   space,

  input  logic                   result_valid,
  input  logic [SYNC_WIDTH-1:0]  result_sync,
  input  logic [PIXEL_WIDTH-1:0] result,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [PIXEL_WIDTH-1:0] out_pixel,
  output logic [SYNC_WIDTH-1:0]  out_sync
);

  localparam int ENTRY_WIDTH = PIXEL_WIDTH + SYNC_WIDTH;

  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [3:0]             count;
  logic [3:0]             reserved;
  logic [3:0]             reserved_next;
  logic                   pop;
  logic [ENTRY_WIDTH-1:0] head;

  // ==========================================================================
  // Reservations
  // ==========================================================================
  // An entry is reserved when the window builder takes a pixel that gives an
  // output, and freed when that pixel moves to the output register. The
  // pipeline between never stalls, so it can never find the FIFO full.
  assign pop = count != 4'd0 && (!out_valid || out_ready);

  always_comb begin
    reserved_next = reserved;
    if (reserve && !pop) begin
      reserved_next = reserved + 4'd1;
    end else if (pop && !reserve) begin
      reserved_next = reserved - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      space    <= 1'b1;
    end else begin
      reserved <= reserved_next;
      space    <= reserved_next < 4'(DEPTH);
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 4'd0;
    end else begin
      if (result_valid && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !result_valid) begin
        count <= count - 4'd1;
      end
      if (result_valid) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
    end
  end

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic entry_clk;

    lbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && write_pointer == 4'(n)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {result_sync, result};
      end
    end

    assign entry[n] = value;
  end

  always_comb begin
    head = '0;
    for (int n = 0; n < DEPTH; n++) begin
      if (read_pointer == 4'(n)) begin
        head = entry[n];
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pixel <= '0;
      out_sync  <= '0;
    end else if (pop) begin
      out_valid <= 1'b1;
      {out_sync, out_pixel} <= head;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  reservation_held : assert property (@(posedge clk) disable iff (!rst_n)
    reserve |-> reserved < 4'(DEPTH));

  write_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    result_valid |-> count < 4'(DEPTH) || pop);

endmodule
