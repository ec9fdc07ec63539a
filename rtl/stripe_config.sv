// ============================================================================
// stripe_config.sv  Staging, shadow and active configuration sets
// ============================================================================

module stripe_config
  import lbp_pkg::*;
#(
  parameter int KERNEL_MAX = 5
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [1:0]                          stripe_index,

  input  logic                                beat_take,
  input  logic [1:0]                          beat_kind,
  input  logic [10:0]                         beat_data,
  input  logic [SYNC_WIDTH-1:0]               beat_sync,
  input  logic                                beat_drop,
  input  logic                                frame_start,

  output logic [10:0]                         active_width,
  output logic [2:0]                          active_kernel,
  output logic [KERNEL_MAX*7-1:0]             active_map,
  output logic [HALF_BANK_COUNT-1:0]          frame_mask,

  output logic [KERNEL_MAX*KERNEL_MAX*8-1:0]  coefficients,
  output logic [3:0]                          shift,

  output logic                                config_error
);

  localparam int STAGED     = int'(LENGTH_COEFFICIENTS) - 1;
  localparam int MAP_LAST   = int'(LENGTH_MAP) - 1;
  localparam int GRID_FIRST = (5 - KERNEL_MAX) / 2;
  localparam int CENTRE     = (KERNEL_MAX - 1) / 2;

  // ==========================================================================
  // Beat decode
  // ==========================================================================
  logic config_word;
  logic config_last;
  logic load_width;
  logic load_kernel;
  logic load_coefficients;
  logic load_shift;
  logic load_map;
  logic load_clear;
  logic init_pending;
  logic check_ok;
  logic commit;

  assign config_word       = beat_take && !beat_drop && beat_kind == KIND_CONFIG;
  assign config_last       = beat_take && !beat_drop && beat_kind == KIND_CONFIG_LAST;
  assign load_width        = config_last && beat_sync == TYPE_WIDTH;
  assign load_kernel       = config_last && beat_sync == TYPE_KERNEL;
  assign load_coefficients = config_last && beat_sync == TYPE_COEFFICIENTS;
  assign load_shift        = config_last && beat_sync == TYPE_SHIFT;
  assign load_map          = config_last && beat_sync == TYPE_MAP;
  assign load_clear        = config_last && beat_sync == TYPE_CLEAR;
  assign commit            = frame_start && check_ok;

  // The reset map depends on the stripe, so it is loaded in the first
  // cycle after reset instead of being a reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
    end else begin
      init_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Staging
  // ==========================================================================
  // Payload words shift through, so a packet's words sit at fixed places
  // counted back from its last word, which comes straight from the beat.
  logic [7:0] staging [STAGED];
  logic       staging_clk;

  lbp_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (config_word),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < STAGED; n++) begin
        staging[n] <= 8'd0;
      end
    end else begin
      staging[0] <= beat_data[7:0];
      for (int n = 1; n < STAGED; n++) begin
        staging[n] <= staging[n-1];
      end
    end
  end

  // ==========================================================================
  // Shadow set
  // ==========================================================================
  logic [10:0] shadow_width;
  logic [2:0]  shadow_kernel;
  logic [3:0]  shadow_shift;
  logic [6:0]  shadow_map [KERNEL_MAX];
  logic [7:0]  shadow_coefficient [KERNEL_MAX][KERNEL_MAX];
  logic [10:0] width_next;
  logic [2:0]  kernel_next;
  logic [6:0]  map_next [KERNEL_MAX];
  logic [6:0]  packet_map [KERNEL_MAX];
  logic [6:0]  default_map [KERNEL_MAX];
  logic [7:0]  packet_coefficient [KERNEL_MAX][KERNEL_MAX];
  logic [4:0]  stripe_base;
  logic        shadow_map_clk;

  assign stripe_base = {1'b0, stripe_index, 2'b00} + {3'b000, stripe_index};

  for (genvar n = 0; n < KERNEL_MAX; n++) begin : g_slot
    localparam int WORD = n;
    assign default_map[n] = {2'b00, stripe_base + 5'(n)};
    if (WORD == MAP_LAST) begin : g_last
      assign packet_map[n] = beat_data[6:0];
    end else begin : g_staged
      assign packet_map[n] = staging[MAP_LAST - 1 - WORD][6:0];
    end
    assign map_next[n] = init_pending ? default_map[n] : (load_map ? packet_map[n] : shadow_map[n]);
  end

  for (genvar i = 0; i < KERNEL_MAX; i++) begin : g_row
    for (genvar j = 0; j < KERNEL_MAX; j++) begin : g_column
      localparam int WORD = 5 * (i + GRID_FIRST) + j + GRID_FIRST;
      if (WORD == STAGED) begin : g_last
        assign packet_coefficient[i][j] = beat_data[7:0];
      end else begin : g_staged
        assign packet_coefficient[i][j] = staging[STAGED - 1 - WORD];
      end
    end
  end

  assign width_next  = load_width ? beat_data[10:0] : shadow_width;
  assign kernel_next = load_kernel ? beat_data[2:0] : shadow_kernel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_width  <= 11'd1024;
      shadow_kernel <= 3'(KERNEL_MAX);
      shadow_shift  <= 4'd0;
    end else begin
      shadow_width  <= width_next;
      shadow_kernel <= kernel_next;
      if (load_shift) begin
        shadow_shift <= beat_data[3:0];
      end
    end
  end

  lbp_clock_gate u_gate_shadow_map (
    .clk         (clk),
    .enable      (init_pending || load_map),
    .test_enable (scan_en),
    .gated_clk   (shadow_map_clk)
  );

  always_ff @(posedge shadow_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < KERNEL_MAX; n++) begin
        shadow_map[n] <= 7'd0;
      end
    end else begin
      for (int n = 0; n < KERNEL_MAX; n++) begin
        shadow_map[n] <= map_next[n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < KERNEL_MAX; i++) begin
        for (int j = 0; j < KERNEL_MAX; j++) begin
          shadow_coefficient[i][j] <= (i == CENTRE && j == CENTRE) ? 8'd1 : 8'd0;
        end
      end
    end else if (load_coefficients) begin
      for (int i = 0; i < KERNEL_MAX; i++) begin
        for (int j = 0; j < KERNEL_MAX; j++) begin
          shadow_coefficient[i][j] <= packet_coefficient[i][j];
        end
      end
    end
  end

  // ==========================================================================
  // Commit check
  // ==========================================================================
  // The check runs on the values that the shadow set takes at this edge, so
  // a frame start right after a packet's last beat sees its result.
  logic width_ok;
  logic kernel_ok;
  logic banks_ok;
  logic halves_ok;
  logic overlap_ok;
  logic check_next;
  logic slot_used [KERNEL_MAX];

  assign width_ok  = width_next[1:0] == 2'b00 && width_next >= 11'd32 && width_next <= 11'd1024;
  assign kernel_ok = kernel_next == 3'd3 || (KERNEL_MAX == 5 && kernel_next == 3'd5);

  always_comb begin
    banks_ok   = 1'b1;
    halves_ok  = 1'b1;
    overlap_ok = 1'b1;
    for (int n = 0; n < KERNEL_MAX; n++) begin
      slot_used[n] = 3'(n) < kernel_next;
    end
    for (int n = 0; n < KERNEL_MAX; n++) begin
      if (slot_used[n] && map_next[n][4:0] >= 5'(BANK_COUNT)) begin
        banks_ok = 1'b0;
      end
      if (slot_used[n] && width_next > 11'd512 && map_next[n][5]) begin
        halves_ok = 1'b0;
      end
      for (int m = n + 1; m < KERNEL_MAX; m++) begin
        if (slot_used[m] && map_next[n][4:0] == map_next[m][4:0] &&
            (!map_next[n][5] || !map_next[m][5] || map_next[n][6] == map_next[m][6])) begin
          overlap_ok = 1'b0;
        end
      end
    end
  end

  assign check_next = width_ok && kernel_ok && banks_ok && halves_ok && overlap_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_ok <= 1'b1;
    end else begin
      check_ok <= check_next;
    end
  end

  // ==========================================================================
  // Active width, kernel and map
  // ==========================================================================
  logic [6:0] active_entry [KERNEL_MAX];
  logic [6:0] claim_entry [KERNEL_MAX];
  logic [2:0] claim_kernel;
  logic       active_map_clk;

  lbp_clock_gate u_gate_active_map (
    .clk         (clk),
    .enable      (init_pending || commit),
    .test_enable (scan_en),
    .gated_clk   (active_map_clk)
  );

  always_ff @(posedge active_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_width  <= 11'd1024;
      active_kernel <= 3'(KERNEL_MAX);
      for (int n = 0; n < KERNEL_MAX; n++) begin
        active_entry[n] <= 7'd0;
      end
    end else begin
      active_width  <= shadow_width;
      active_kernel <= shadow_kernel;
      for (int n = 0; n < KERNEL_MAX; n++) begin
        active_entry[n] <= init_pending ? default_map[n] : shadow_map[n];
      end
    end
  end

  for (genvar n = 0; n < KERNEL_MAX; n++) begin : g_active
    assign active_map[n*7 +: 7] = active_entry[n];
    assign claim_entry[n]       = check_ok ? shadow_map[n] : active_entry[n];
  end

  assign claim_kernel = check_ok ? shadow_kernel : active_kernel;

  // ==========================================================================
  // Frame claim mask
  // ==========================================================================
  logic [HALF_BANK_COUNT-1:0] mask_next;

  always_comb begin
    mask_next = '0;
    for (int n = 0; n < KERNEL_MAX; n++) begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        if (3'(n) < claim_kernel && claim_entry[n][4:0] == 5'(b)) begin
          if (!claim_entry[n][5] || !claim_entry[n][6]) begin
            mask_next[2*b] = 1'b1;
          end
          if (!claim_entry[n][5] || claim_entry[n][6]) begin
            mask_next[2*b+1] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_mask <= '0;
    end else if (frame_start) begin
      frame_mask <= mask_next;
    end
  end

  // ==========================================================================
  // Active coefficients and shift
  // ==========================================================================
  // The multiply array reads the taps and the shift in the cycle after a
  // pixel is taken, and the shift travels on with the pixel. A commit at a
  // frame start therefore changes nothing that a pixel of the earlier frame
  // still reads, and one active set serves two frames in flight. Taps are
  // stored by window position, with those that a 3x3 kernel leaves out held
  // at zero.
  //
  // The set is loaded again from the shadow set in the first cycle after
  // reset: a simulation whose reset is low from the start gives gated
  // registers no reset edge. The shadow taps stay ungated for that reason.
  logic [7:0] remapped [KERNEL_MAX][KERNEL_MAX];
  logic [7:0] coefficient [KERNEL_MAX][KERNEL_MAX];
  logic       coefficient_clk;

  for (genvar a = 0; a < KERNEL_MAX; a++) begin : g_age_row
    for (genvar b = 0; b < KERNEL_MAX; b++) begin : g_age_column
      if (KERNEL_MAX == 5) begin : g_full
        if (a < 3 && b < 3) begin : g_inner
          assign remapped[a][b] = (shadow_kernel == 3'd5) ? shadow_coefficient[4-a][4-b] : shadow_coefficient[3-a][3-b];
        end else begin : g_outer
          assign remapped[a][b] = (shadow_kernel == 3'd5) ? shadow_coefficient[4-a][4-b] : 8'd0;
        end
      end else begin : g_small
        assign remapped[a][b] = shadow_coefficient[KERNEL_MAX-1-a][KERNEL_MAX-1-b];
      end
    end
  end

  lbp_clock_gate u_gate_coefficients (
    .clk         (clk),
    .enable      (init_pending || commit),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd0;
      for (int a = 0; a < KERNEL_MAX; a++) begin
        for (int b = 0; b < KERNEL_MAX; b++) begin
          coefficient[a][b] <= (a == CENTRE && b == CENTRE) ? 8'd1 : 8'd0;
        end
      end
    end else begin
      shift <= shadow_shift;
      for (int a = 0; a < KERNEL_MAX; a++) begin
        for (int b = 0; b < KERNEL_MAX; b++) begin
          coefficient[a][b] <= remapped[a][b];
        end
      end
    end
  end

  for (genvar a = 0; a < KERNEL_MAX; a++) begin : g_out_row
    for (genvar b = 0; b < KERNEL_MAX; b++) begin : g_out_column
      assign coefficients[(a*KERNEL_MAX+b)*8 +: 8] = coefficient[a][b];
    end
  end

  // ==========================================================================
  // Sticky error
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_error <= 1'b0;
    end else if ((beat_take && beat_drop) || (frame_start && !check_ok)) begin
      config_error <= 1'b1;
    end else if (load_clear) begin
      config_error <= 1'b0;
    end
  end

endmodule
