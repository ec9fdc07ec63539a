// ============================================================================
// lbp_pkg.sv  Constants shared by the top and the partition
// ============================================================================

package lbp_pkg;

  // ==========================================================================
  // Pool and crossbar
  // ==========================================================================
  localparam int STRIPE_COUNT    = 4;
  localparam int BANK_COUNT      = 20;
  localparam int HALF_BANK_COUNT = 40;
  localparam int BANK_BITS       = 5;
  localparam int ADDRESS_BITS    = 8;
  localparam int WORD_WIDTH      = 48;
  localparam int CHANNEL_COUNT   = 5;
  localparam int READ_COUNT      = 4;
  localparam int REQUESTER_COUNT = 20;

  // Tier t holds banks 7t to 7t + 6, and tier 0 is the north tier
  localparam int TIER_COUNT      = 3;
  localparam int TIER_SIZE       = 7;

  // ==========================================================================
  // Stream
  // ==========================================================================
  localparam int PIXEL_WIDTH     = 12;
  localparam int SYNC_WIDTH      = 4;
  localparam int BEAT_CREDITS    = 6;

  localparam logic [3:0] SYNC_CONFIG = 4'b1111;

  // beat_kind
  localparam logic [1:0] KIND_PIXEL       = 2'd0;
  localparam logic [1:0] KIND_CONFIG      = 2'd1;
  localparam logic [1:0] KIND_CONFIG_LAST = 2'd2;

  // ==========================================================================
  // Configuration packets
  // ==========================================================================
  localparam logic [3:0] TYPE_WIDTH        = 4'd1;
  localparam logic [3:0] TYPE_KERNEL       = 4'd2;
  localparam logic [3:0] TYPE_COEFFICIENTS = 4'd3;
  localparam logic [3:0] TYPE_SHIFT        = 4'd4;
  localparam logic [3:0] TYPE_MAP          = 4'd5;
  localparam logic [3:0] TYPE_CLEAR        = 4'd6;

  localparam logic [7:0] LENGTH_WIDTH        = 8'd1;
  localparam logic [7:0] LENGTH_KERNEL       = 8'd1;
  localparam logic [7:0] LENGTH_COEFFICIENTS = 8'd25;
  localparam logic [7:0] LENGTH_SHIFT        = 8'd1;
  localparam logic [7:0] LENGTH_MAP          = 8'd5;
  localparam logic [7:0] LENGTH_CLEAR        = 8'd0;

  // payload bits that must be zero, per type
  localparam logic [11:0] ZERO_MASK_WIDTH        = 12'h800;
  localparam logic [11:0] ZERO_MASK_KERNEL       = 12'hff8;
  localparam logic [11:0] ZERO_MASK_COEFFICIENTS = 12'hf00;
  localparam logic [11:0] ZERO_MASK_SHIFT        = 12'hff0;
  localparam logic [11:0] ZERO_MASK_MAP          = 12'hf80;

endpackage
