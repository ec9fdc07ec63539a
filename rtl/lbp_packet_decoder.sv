// ============================================================================
// lbp_packet_decoder.sv  Beat classification, packet checks and spine register
// ============================================================================

module lbp_packet_decoder
  import lbp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_beat_valid,
  output logic                   in_beat_taken,
  input  logic [PIXEL_WIDTH-1:0] in_beat_pixel,
  input  logic [SYNC_WIDTH-1:0]  in_beat_sync,
  output logic                   flow_allowed,

  output logic                   beat_valid,
  output logic [1:0]             beat_kind,
  output logic [PIXEL_WIDTH-1:0] beat_data,
  output logic [SYNC_WIDTH-1:0]  beat_sync,
  output logic                   beat_drop,
  input  logic                   beat_credit,
  input  logic                   beat_backlog
);

  // ==========================================================================
  // Decoder register
  // ==========================================================================

  logic                   stage_valid;
  logic [PIXEL_WIDTH-1:0] stage_pixel;
  logic [SYNC_WIDTH-1:0]  stage_sync;
  logic                   stage_advance;

  assign in_beat_taken = !stage_valid || stage_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (in_beat_taken) begin
      stage_valid <= in_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_beat_taken) begin
      stage_pixel <= in_beat_pixel;
      stage_sync  <= in_beat_sync;
    end
  end

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  logic [7:0]  remaining;
  logic [3:0]  packet_type;
  logic        dropped;

  logic        is_config;
  logic        in_packet;
  logic [3:0]  header_type;
  logic [7:0]  header_length;
  logic        type_known;
  logic [7:0]  expected_length;
  logic [11:0] zero_mask;

  logic        forward;
  logic [1:0]  kind;
  logic        drop;
  logic [3:0]  sync_out;
  logic [7:0]  remaining_next;
  logic [3:0]  packet_type_next;
  logic        dropped_next;

  assign is_config     = stage_sync == SYNC_CONFIG;
  assign in_packet     = remaining != 8'd0;
  assign header_type   = stage_pixel[11:8];
  assign header_length = stage_pixel[7:0];

  always_comb begin
    type_known      = 1'b1;
    expected_length = 8'd0;
    case (header_type)
      TYPE_WIDTH:        expected_length = LENGTH_WIDTH;
      TYPE_KERNEL:       expected_length = LENGTH_KERNEL;
      TYPE_COEFFICIENTS: expected_length = LENGTH_COEFFICIENTS;
      TYPE_SHIFT:        expected_length = LENGTH_SHIFT;
      TYPE_MAP:          expected_length = LENGTH_MAP;
      TYPE_CLEAR:        expected_length = LENGTH_CLEAR;
      default:           type_known      = 1'b0;
    endcase
  end

  always_comb begin
    case (packet_type)
      TYPE_WIDTH:        zero_mask = ZERO_MASK_WIDTH;
      TYPE_KERNEL:       zero_mask = ZERO_MASK_KERNEL;
      TYPE_COEFFICIENTS: zero_mask = ZERO_MASK_COEFFICIENTS;
      TYPE_SHIFT:        zero_mask = ZERO_MASK_SHIFT;
      default:           zero_mask = ZERO_MASK_MAP;
    endcase
  end

  // A malformed packet sends one beat with drop; its other payload beats are
  // still counted by its length field and go no further.
  always_comb begin
    forward          = 1'b1;
    kind             = KIND_PIXEL;
    drop             = 1'b0;
    sync_out         = stage_sync;
    remaining_next   = remaining;
    packet_type_next = packet_type;
    dropped_next     = dropped;
    if (!is_config) begin
      drop         = in_packet && !dropped;
      dropped_next = dropped || in_packet;
    end else if (!in_packet) begin
      sync_out         = header_type;
      remaining_next   = header_length;
      packet_type_next = header_type;
      if (!type_known || header_length != expected_length) begin
        kind         = KIND_CONFIG;
        drop         = 1'b1;
        dropped_next = 1'b1;
      end else if (header_length == 8'd0) begin
        kind = KIND_CONFIG_LAST;
      end else begin
        forward      = 1'b0;
        dropped_next = 1'b0;
      end
    end else begin
      sync_out       = packet_type;
      remaining_next = remaining - 8'd1;
      if (dropped) begin
        forward = 1'b0;
      end else if ((stage_pixel & zero_mask) != 12'd0) begin
        kind         = KIND_CONFIG;
        drop         = 1'b1;
        dropped_next = 1'b1;
      end else if (remaining == 8'd1) begin
        kind = KIND_CONFIG_LAST;
      end else begin
        kind = KIND_CONFIG;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining   <= 8'd0;
      packet_type <= 4'd0;
      dropped     <= 1'b0;
    end else if (stage_advance) begin
      remaining   <= remaining_next;
      packet_type <= packet_type_next;
      dropped     <= dropped_next;
    end
  end

  // ==========================================================================
  // Credits and spine register
  // ==========================================================================

  logic [2:0] credits;
  logic [2:0] credits_next;
  logic       send;

  assign send          = stage_valid && forward && credits != 3'd0;
  assign stage_advance = stage_valid && (!forward || credits != 3'd0);
  assign credits_next  = credits - 3'(send) + 3'(beat_credit);

  // Two credits cover the beat in the decoder register and the next one
  // accepted, so a beat taken while ready is high never waits at the top.
  assign flow_allowed = !beat_backlog && credits_next >= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits    <= 3'(BEAT_CREDITS);
      beat_valid <= 1'b0;
      beat_drop  <= 1'b0;
    end else begin
      credits    <= credits_next;
      beat_valid <= send;
      beat_drop  <= send && drop;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= kind;
    beat_data <= stage_pixel;
    beat_sync <= sync_out;
  end

  assert property (@(posedge clk) disable iff (!rst_n) credits <= 3'(BEAT_CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n) beat_credit |-> credits != 3'(BEAT_CREDITS));

endmodule
