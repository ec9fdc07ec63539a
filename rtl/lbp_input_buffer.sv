// ============================================================================
// lbp_input_buffer.sv  Input skid entry and registered ready
// ============================================================================

module lbp_input_buffer
  import lbp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [PIXEL_WIDTH-1:0] in_pixel,
  input  logic [SYNC_WIDTH-1:0]  in_sync,

  input  logic                   flow_allowed,

  output logic                   beat_valid,
  input  logic                   beat_taken,
  output logic [PIXEL_WIDTH-1:0] beat_pixel,
  output logic [SYNC_WIDTH-1:0]  beat_sync
);

  logic                   accepted;
  logic                   held_valid;
  logic                   held_valid_next;
  logic [PIXEL_WIDTH-1:0] held_pixel;
  logic [SYNC_WIDTH-1:0]  held_sync;

  // Falls through while empty
  assign accepted   = in_valid && in_ready;
  assign beat_valid = held_valid || accepted;
  assign beat_pixel = held_valid ? held_pixel : in_pixel;
  assign beat_sync  = held_valid ? held_sync : in_sync;

  assign held_valid_next = beat_valid && !beat_taken;

  // Ready only while the skid entry stays empty, so at most one beat is ever held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      in_ready   <= !held_valid_next && flow_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_pixel <= in_pixel;
      held_sync  <= in_sync;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(held_valid && in_ready));

endmodule
