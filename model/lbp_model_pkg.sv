// ============================================================================
// lbp_model_pkg.sv  Functional reference model of one stripe
// ============================================================================

package lbp_model_pkg;

  // ==========================================================================
  // Stream constants
  // ==========================================================================

  localparam int FRAME_START = 0;
  localparam int FRAME_END   = 1;
  localparam int LINE_START  = 2;
  localparam int LINE_END    = 3;

  localparam logic [3:0] CONFIG_SYNC = 4'b1111;

  localparam int TYPE_WIDTH        = 1;
  localparam int TYPE_KERNEL       = 2;
  localparam int TYPE_COEFFICIENTS = 3;
  localparam int TYPE_SHIFT        = 4;
  localparam int TYPE_MAP          = 5;
  localparam int TYPE_CLEAR        = 6;

  localparam int MAX_WIDTH  = 1024;
  localparam int MAX_KERNEL = 5;
  localparam int BANKS      = 20;

  function automatic int packet_length(int kind);
    case (kind)
      TYPE_WIDTH:        return 1;
      TYPE_KERNEL:       return 1;
      TYPE_COEFFICIENTS: return 25;
      TYPE_SHIFT:        return 1;
      TYPE_MAP:          return 5;
      TYPE_CLEAR:        return 0;
      default:           return -1;
    endcase
  endfunction

  // Bits that the packet table gives as zero
  function automatic logic [11:0] reserved_mask(int kind);
    case (kind)
      TYPE_WIDTH:        return 12'h800;
      TYPE_KERNEL:       return 12'hff8;
      TYPE_COEFFICIENTS: return 12'hf00;
      TYPE_SHIFT:        return 12'hff0;
      TYPE_MAP:          return 12'hf80;
      default:           return 12'h000;
    endcase
  endfunction

  // ==========================================================================
  // Expected output beat
  // ==========================================================================

  typedef struct {
    logic [11:0] pixel;
    logic [3:0]  sync;
    longint      accept_cycle;
    int          frame;
    int          line;
    int          column;
  } lbp_expected_t;

  // ==========================================================================
  // Configuration set
  // ==========================================================================

  class lbp_config_set;
    int width;
    int kernel;
    int coefficient[25];
    int shift;
    int map_bank[5];
    bit map_half[5];
    bit map_upper[5];

    function new(int stripe = 0);
      load_reset(stripe);
    endfunction

    function void load_reset(int stripe);
      width  = 1024;
      kernel = 5;
      shift  = 0;
      foreach (coefficient[i])
        coefficient[i] = 0;
      coefficient[12] = 1;
      for (int n = 0; n < 5; n++) begin
        map_bank[n]  = 5 * stripe + n;
        map_half[n]  = 1'b0;
        map_upper[n] = 1'b0;
      end
    endfunction

    function lbp_config_set copy();
      lbp_config_set other = new();
      other.width       = width;
      other.kernel      = kernel;
      other.coefficient = coefficient;
      other.shift       = shift;
      other.map_bank    = map_bank;
      other.map_half    = map_half;
      other.map_upper   = map_upper;
      return other;
    endfunction

    // Commit rules C1 to C5, on the whole set
    function bit rule_ok(int rule);
      int slots;
      slots = (kernel < 5) ? kernel : 5;
      case (rule)
        1: return (width % 4 == 0) && (width >= 32) && (width <= MAX_WIDTH);
        2: return (kernel == 3) || (kernel == 5);
        3: begin
          for (int n = 0; n < slots; n++)
            if (map_bank[n] >= BANKS)
              return 1'b0;
          return 1'b1;
        end
        4: begin
          if (width <= 512)
            return 1'b1;
          for (int n = 0; n < slots; n++)
            if (map_half[n])
              return 1'b0;
          return 1'b1;
        end
        5: begin
          for (int n = 0; n < slots; n++)
            for (int m = n + 1; m < slots; m++)
              if (map_bank[n] == map_bank[m])
                if (!map_half[n] || !map_half[m] || (map_upper[n] == map_upper[m]))
                  return 1'b0;
          return 1'b1;
        end
        default: return 1'b0;
      endcase
    endfunction

    function bit commit_ok();
      for (int rule = 1; rule <= 5; rule++)
        if (!rule_ok(rule))
          return 1'b0;
      return 1'b1;
    endfunction

    // Half banks claimed by this set, bit 2*b+h
    function logic [39:0] claim_mask();
      logic [39:0] mask = '0;
      for (int n = 0; n < kernel && n < 5; n++) begin
        if (map_bank[n] < BANKS) begin
          if (map_half[n])
            mask[2 * map_bank[n] + map_upper[n]] = 1'b1;
          else begin
            mask[2 * map_bank[n]]     = 1'b1;
            mask[2 * map_bank[n] + 1] = 1'b1;
          end
        end
      end
      return mask;
    endfunction
  endclass

  // ==========================================================================
  // Stripe model
  // ==========================================================================

  class lbp_stripe_model;
    int stripe;

    lbp_config_set shadow;
    lbp_config_set active;
    bit            error;

    // Packet parser
    bit packet_open;
    int packet_type;
    int packet_length_field;
    int packet_count;
    bit packet_bad;
    int payload[25];

    // Framing
    bit frame_open;
    int line;
    int column;
    int frame_count;
    int frame_width;
    int frame_kernel;
    int frame_shift;
    int frame_coefficient[25];
    int store[5][MAX_WIDTH];

    lbp_expected_t expected[$];

    // Event counts
    int malformed_count;
    int commit_fail_count;
    int commit_count;
    int clear_count;
    int output_count;
    int pixel_count;
    int config_count;

    function new(int stripe);
      this.stripe = stripe;
      shadow = new(stripe);
      active = new(stripe);
      reset();
    endfunction

    // Reset values of the specification, every beat in flight lost
    function void reset();
      shadow.load_reset(stripe);
      active.load_reset(stripe);
      error               = 1'b0;
      packet_open         = 1'b0;
      packet_type         = 0;
      packet_length_field = 0;
      packet_count        = 0;
      packet_bad          = 1'b0;
      frame_open          = 1'b0;
      line                = 0;
      column              = 0;
      frame_width         = active.width;
      frame_kernel        = active.kernel;
      frame_shift         = active.shift;
      frame_coefficient   = active.coefficient;
      expected.delete();
    endfunction

    // One accepted beat, in order
    function void accept(logic [11:0] data, logic [3:0] sync, longint cycle);
      if (sync == CONFIG_SYNC) begin
        config_count++;
        config_word(data);
      end
      else begin
        pixel_count++;
        // A pixel inside a packet makes it malformed; the packet's
        // remaining payload beats are still counted by its length.
        if (packet_open && !packet_bad) begin
          packet_bad = 1'b1;
          flag_malformed();
        end
        pixel(data, sync, cycle);
      end
    endfunction

    function void flag_malformed();
      malformed_count++;
      error = 1'b1;
    endfunction

    // Packet decoding
    function void config_word(logic [11:0] word);
      if (!packet_open) begin
        bit bad;
        packet_type         = word[11:8];
        packet_length_field = word[7:0];
        bad = (packet_length(packet_type) < 0) || (packet_length(packet_type) != packet_length_field);
        if (bad)
          flag_malformed();
        if (packet_length_field == 0) begin
          if (!bad && packet_type == TYPE_CLEAR) begin
            error = 1'b0;
            clear_count++;
          end
        end
        else begin
          packet_open  = 1'b1;
          packet_count = 0;
          packet_bad   = bad;
        end
      end
      else begin
        if (!packet_bad && ((word & reserved_mask(packet_type)) != 0)) begin
          packet_bad = 1'b1;
          flag_malformed();
        end
        if (packet_count < 25)
          payload[packet_count] = word;
        packet_count++;
        if (packet_count == packet_length_field) begin
          packet_open = 1'b0;
          if (!packet_bad)
            load_shadow();
        end
      end
    endfunction

    function void load_shadow();
      case (packet_type)
        TYPE_WIDTH:  shadow.width  = payload[0] & 12'h7ff;
        TYPE_KERNEL: shadow.kernel = payload[0] & 12'h007;
        TYPE_SHIFT:  shadow.shift  = payload[0] & 12'h00f;
        TYPE_COEFFICIENTS:
          for (int i = 0; i < 25; i++) begin
            logic [7:0] value;
            value = payload[i][7:0];
            shadow.coefficient[i] = $signed(value);
          end
        TYPE_MAP:
          for (int n = 0; n < 5; n++) begin
            logic [11:0] word;
            word = payload[n];
            shadow.map_bank[n]  = word[4:0];
            shadow.map_half[n]  = word[5];
            shadow.map_upper[n] = word[6];
          end
        default: ;
      endcase
    endfunction

    // Framing and filter
    function void pixel(logic [11:0] data, logic [3:0] sync, longint cycle);
      if (sync[FRAME_START]) begin
        commit();
        frame_open = 1'b1;
        frame_count++;
        line   = 0;
        column = 0;
      end
      else if (!frame_open)
        return;
      else if (sync[LINE_START]) begin
        line++;
        column = 0;
      end
      else
        column++;

      if (column < frame_width) begin
        store[line % 5][column] = data;
        if (line >= frame_kernel - 1 && column >= frame_kernel - 1)
          emit(sync, cycle);
      end

      if (sync[FRAME_END])
        frame_open = 1'b0;
    endfunction

    function void commit();
      commit_count++;
      if (shadow.commit_ok())
        active = shadow.copy();
      else begin
        commit_fail_count++;
        error = 1'b1;
      end
      frame_width       = active.width;
      frame_kernel      = active.kernel;
      frame_shift       = active.shift;
      frame_coefficient = active.coefficient;
    endfunction

    function int filter();
      longint acc;
      longint biased;
      longint result;
      int     offset;
      offset = (5 - frame_kernel) / 2;
      acc = 0;
      for (int i = 0; i < frame_kernel; i++)
        for (int j = 0; j < frame_kernel; j++)
          acc += longint'(frame_coefficient[(offset + i) * 5 + offset + j])
               * longint'(store[(line - frame_kernel + 1 + i) % 5][column - frame_kernel + 1 + j]);
      biased = acc + ((frame_shift > 0) ? (longint'(1) << (frame_shift - 1)) : 0);
      result = biased >>> frame_shift;
      if (result < 0)
        result = 0;
      if (result > 4095)
        result = 4095;
      return int'(result);
    endfunction

    function void emit(logic [3:0] sync, longint cycle);
      lbp_expected_t beat;
      beat.pixel = filter();
      beat.sync  = '0;
      beat.sync[FRAME_START] = (line == frame_kernel - 1) && (column == frame_kernel - 1);
      beat.sync[FRAME_END]   = (column == frame_width - 1) && sync[FRAME_END];
      beat.sync[LINE_START]  = (column == frame_kernel - 1);
      beat.sync[LINE_END]    = (column == frame_width - 1);
      beat.accept_cycle = cycle;
      beat.frame  = frame_count;
      beat.line   = line;
      beat.column = column;
      expected.push_back(beat);
      output_count++;
    endfunction

    // Width in use by the open frame, for stimulus that must not make short lines
    function int open_width();
      return frame_width;
    endfunction
  endclass

endpackage
