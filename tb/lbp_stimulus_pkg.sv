// ============================================================================
// lbp_stimulus_pkg.sv  Beat streams and packets for the testbench
// ============================================================================

package lbp_stimulus_pkg;

  import lbp_model_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same stream in every simulator
  class lbp_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in low..high
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Stream items
  // ==========================================================================

  typedef enum int {
    ITEM_BEAT,
    ITEM_GAP,
    ITEM_QUIET,
    ITEM_STALL
  } item_kind_t;

  typedef struct {
    item_kind_t  kind;
    logic [11:0] data;
    logic [3:0]  sync;
    int          count;
    int          position;
  } stim_item_t;

  typedef int coefficient_grid_t[25];

  typedef struct {
    int bank;
    bit half;
    bit upper;
  } slot_t;

  typedef slot_t map_t[5];

  // Frame shape and the oddities a frame may carry
  typedef struct {
    int width;
    int lines;
    bit end_flag;
    int long_line;
    int long_extra;
    int line_end_mode;
    int insert_line;
    int insert_column;
    int trailing;
  } frame_shape_t;

  function automatic frame_shape_t shape(int width, int lines);
    frame_shape_t result;
    result.width         = width;
    result.lines         = lines;
    result.end_flag      = 1'b1;
    result.long_line     = -1;
    result.long_extra    = 0;
    result.line_end_mode = 0;
    result.insert_line   = -1;
    result.insert_column = 0;
    result.trailing      = 0;
    return result;
  endfunction

  function automatic map_t whole_map(int first_bank);
    map_t map;
    for (int n = 0; n < 5; n++) begin
      map[n].bank  = first_bank + n;
      map[n].half  = 1'b0;
      map[n].upper = 1'b0;
    end
    return map;
  endfunction

  function automatic map_t half_map(int first_bank, bit upper);
    map_t map;
    for (int n = 0; n < 5; n++) begin
      map[n].bank  = first_bank + n;
      map[n].half  = 1'b1;
      map[n].upper = upper;
    end
    return map;
  endfunction

  // ==========================================================================
  // Coefficient sets
  // ==========================================================================

  function automatic coefficient_grid_t identity_grid();
    coefficient_grid_t grid;
    foreach (grid[i])
      grid[i] = 0;
    grid[12] = 1;
    return grid;
  endfunction

  // Binomial 1 4 6 4 1 in both directions, sum 256
  function automatic coefficient_grid_t gauss_grid();
    coefficient_grid_t grid;
    int taps[5] = '{1, 4, 6, 4, 1};
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j++)
        grid[i * 5 + j] = taps[i] * taps[j];
    return grid;
  endfunction

  // Negative surround, so that results reach below zero and above 4095
  function automatic coefficient_grid_t edge_grid();
    coefficient_grid_t grid;
    foreach (grid[i])
      grid[i] = -1;
    grid[12] = 24;
    grid[6]  = -3;
    grid[8]  = 5;
    return grid;
  endfunction

  function automatic coefficient_grid_t constant_grid(int value);
    coefficient_grid_t grid;
    foreach (grid[i])
      grid[i] = value;
    return grid;
  endfunction

  // ==========================================================================
  // Stream of one port
  // ==========================================================================

  class lbp_stream;
    int              stripe;
    stim_item_t      items[$];
    lbp_stripe_model planner;
    lbp_random       random;
    int              frames_made;

    function new(int stripe, longint unsigned seed);
      this.stripe = stripe;
      planner = new(stripe);
      random  = new(seed * 8 + stripe + 1);
    endfunction

    // Reset of the port; a beat still offered across the reset is replayed
    function void restart(bit held, logic [11:0] data, logic [3:0] sync);
      planner.reset();
      if (held)
        planner.accept(data, sync, 0);
    endfunction

    function void beat(logic [11:0] data, logic [3:0] sync);
      stim_item_t item;
      item.kind  = ITEM_BEAT;
      item.data  = data;
      item.sync  = sync;
      item.count = 0;
      item.position = -1;
      items.push_back(item);
      planner.accept(data, sync, 0);
    endfunction

    function void control(item_kind_t kind, int count);
      stim_item_t item;
      item.kind  = kind;
      item.data  = '0;
      item.sync  = '0;
      item.count = count;
      item.position = -1;
      items.push_back(item);
    endfunction

    function void gap(int cycles);
      if (cycles > 0)
        control(ITEM_GAP, cycles);
    endfunction

    // Input idle, outputs drained, then config_error is compared
    function void quiet();
      control(ITEM_QUIET, 0);
    endfunction

    // out_ready held low for a number of cycles from the next beat on
    function void stall(int cycles);
      control(ITEM_STALL, cycles);
    endfunction

    // Packets
    function void word(int value);
      beat(value[11:0], CONFIG_SYNC);
    endfunction

    function void header(int kind, int length);
      word((kind << 8) | (length & 8'hff));
    endfunction

    function void set_width(int width);
      header(TYPE_WIDTH, 1);
      word(width);
    endfunction

    function void set_kernel(int kernel);
      header(TYPE_KERNEL, 1);
      word(kernel);
    endfunction

    function void set_shift(int shift);
      header(TYPE_SHIFT, 1);
      word(shift);
    endfunction

    function void set_coefficients(coefficient_grid_t grid);
      header(TYPE_COEFFICIENTS, 25);
      for (int i = 0; i < 25; i++)
        word(grid[i] & 8'hff);
    endfunction

    function void set_map(map_t map);
      header(TYPE_MAP, 5);
      for (int n = 0; n < 5; n++)
        word((map[n].upper << 6) | (map[n].half << 5) | (map[n].bank & 5'h1f));
    endfunction

    function void clear();
      header(TYPE_CLEAR, 0);
    endfunction

    function void configure(int width, int kernel, map_t map, coefficient_grid_t grid, int shift);
      set_width(width);
      set_kernel(kernel);
      set_map(map);
      set_coefficients(grid);
      set_shift(shift);
    endfunction

    function coefficient_grid_t random_grid();
      coefficient_grid_t grid;
      foreach (grid[i])
        grid[i] = random.range(-128, 127);
      return grid;
    endfunction

    function logic [11:0] random_pixel();
      return random.range(0, 4095);
    endfunction

    // Width that the next frame start will use
    function int next_width();
      return planner.shadow.commit_ok() ? planner.shadow.width : planner.active.width;
    endfunction

    // One frame; lines are never shorter than the width in use. Inserted
    // items go before the pixel at their position, (line << 16) | column.
    function void frame(frame_shape_t frame_shape, stim_item_t inserted[$] = {});
      int width;
      frames_made++;
      push_at(inserted, 0);
      width = (frame_shape.width > next_width()) ? frame_shape.width : next_width();
      for (int y = 0; y < frame_shape.lines; y++) begin
        int length;
        length = width + ((y == frame_shape.long_line) ? frame_shape.long_extra : 0);
        for (int x = 0; x < length; x++) begin
          logic [3:0] sync;
          if (x != 0 || y != 0)
            push_at(inserted, (y << 16) | x);
          sync = '0;
          sync[FRAME_START] = (y == 0) && (x == 0);
          sync[LINE_START]  = (x == 0);
          case (frame_shape.line_end_mode)
            0: sync[LINE_END] = (x == length - 1);
            1: sync[LINE_END] = 1'b0;
            default: sync[LINE_END] = random.chance(10);
          endcase
          if (y == frame_shape.lines - 1 && x == length - 1)
            sync[FRAME_END] = frame_shape.end_flag;
          if (sync == CONFIG_SYNC)
            sync[LINE_END] = 1'b0;
          beat(random_pixel(), sync);
        end
      end
      foreach (inserted[i])
        if (inserted[i].position >= (frame_shape.lines << 16))
          push_item(inserted[i]);

      // Pixels after the frame end are discarded
      for (int x = 0; x < frame_shape.trailing; x++)
        beat(random_pixel(), (x == 0 && frame_shape.trailing > 1) ? 4'b0100 : 4'b0000);
    endfunction

    // One frame with the line lengths given, for lines shorter than the
    // width. A frame marked unspecified carries position -2 on its frame
    // start, so that the bench drops its output.
    function void lines_frame(int lengths[$], bit end_flag, bit unspecified);
      frames_made++;
      foreach (lengths[y])
        for (int x = 0; x < lengths[y]; x++) begin
          logic [3:0] sync;
          sync = '0;
          sync[FRAME_START] = (y == 0) && (x == 0);
          sync[LINE_START]  = (x == 0);
          sync[LINE_END]    = (x == lengths[y] - 1);
          if (y == lengths.size() - 1 && x == lengths[y] - 1)
            sync[FRAME_END] = end_flag;
          if (sync == CONFIG_SYNC)
            sync[LINE_END] = 1'b0;
          beat(random_pixel(), sync);
          if (unspecified && sync[FRAME_START])
            items[items.size() - 1].position = -2;
        end
    endfunction

    // Ordinary pixels of a frame that is not open, in lines of the width given
    function void stray_lines(int lines, int width, bit end_flag);
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < width; x++) begin
          logic [3:0] sync;
          sync = '0;
          sync[LINE_START] = (x == 0);
          sync[LINE_END]   = (x == width - 1);
          sync[FRAME_END]  = end_flag && (y == lines - 1) && (x == width - 1);
          beat(random_pixel(), sync);
        end
    endfunction

    function void push_at(stim_item_t inserted[$], int position);
      foreach (inserted[i])
        if (inserted[i].position == position)
          push_item(inserted[i]);
    endfunction

    function void push_item(stim_item_t item);
      if (item.kind == ITEM_BEAT)
        beat(item.data, item.sync);
      else
        control(item.kind, item.count);
    endfunction

    // Completes an open packet and an open frame, as after a reset that
    // left a beat offered
    function void settle();
      while (planner.packet_open)
        word(0);
      if (planner.frame_open) begin
        if (planner.column >= planner.frame_width - 1)
          beat(random_pixel(), 4'b0010);
        else
          while (planner.frame_open)
            beat(random_pixel(), (planner.column == planner.frame_width - 2) ? 4'b1010 : 4'b0000);
      end
    endfunction

    // Valid map inside banks first_bank .. first_bank + 4; slots at the kernel
    // size and above get any value, since commit ignores them
    function map_t random_map(int first_bank, int kernel, int width);
      map_t map;
      bit   used[10];
      foreach (used[i])
        used[i] = 1'b0;
      for (int n = 0; n < 5; n++) begin
        if (n >= kernel) begin
          map[n].bank  = random.range(0, 31);
          map[n].half  = random.range(0, 1);
          map[n].upper = random.range(0, 1);
        end
        else begin
          bit placed = 1'b0;
          for (int attempt = 0; attempt < 40 && !placed; attempt++) begin
            int bank  = random.range(0, 4);
            bit whole = (width > 512) || random.chance(40) || attempt >= 30;
            bit upper = random.range(0, 1);
            if (whole && !used[2 * bank] && !used[2 * bank + 1]) begin
              used[2 * bank]     = 1'b1;
              used[2 * bank + 1] = 1'b1;
              map[n].bank  = first_bank + bank;
              map[n].half  = 1'b0;
              map[n].upper = random.range(0, 1);
              placed = 1'b1;
            end
            else if (!whole && !used[2 * bank + upper]) begin
              used[2 * bank + upper] = 1'b1;
              map[n].bank  = first_bank + bank;
              map[n].half  = 1'b1;
              map[n].upper = upper;
              placed = 1'b1;
            end
          end
          if (!placed)
            for (int h = 0; h < 10 && !placed; h++)
              if (!used[h]) begin
                used[h] = 1'b1;
                map[n].bank  = first_bank + h / 2;
                map[n].half  = 1'b1;
                map[n].upper = h % 2;
                placed = 1'b1;
              end
        end
      end
      return map;
    endfunction

    function bit empty();
      return items.size() == 0;
    endfunction
  endclass

  // Items for insertion into a frame at (line, column)
  function automatic int at(int line, int column);
    return (line << 16) | column;
  endfunction

  function automatic void insert_words(ref stim_item_t result[$], input int position, input int words[$]);
    foreach (words[i]) begin
      stim_item_t item;
      item.kind     = ITEM_BEAT;
      item.data     = words[i][11:0];
      item.sync     = CONFIG_SYNC;
      item.count    = 0;
      item.position = position;
      result.push_back(item);
    end
  endfunction

  function automatic void insert_control(ref stim_item_t result[$], input int position, input item_kind_t kind, input int count);
    stim_item_t item;
    item.kind     = kind;
    item.data     = '0;
    item.sync     = '0;
    item.count    = count;
    item.position = position;
    result.push_back(item);
  endfunction

  // Packet words
  function automatic void coefficient_words(ref int words[$], input coefficient_grid_t grid);
    words.push_back((TYPE_COEFFICIENTS << 8) | 25);
    for (int i = 0; i < 25; i++)
      words.push_back(grid[i] & 8'hff);
  endfunction

  function automatic void shift_words(ref int words[$], input int shift);
    words.push_back((TYPE_SHIFT << 8) | 1);
    words.push_back(shift);
  endfunction

  function automatic void map_words(ref int words[$], input map_t map);
    words.push_back((TYPE_MAP << 8) | 5);
    for (int n = 0; n < 5; n++)
      words.push_back((map[n].upper << 6) | (map[n].half << 5) | (map[n].bank & 5'h1f));
  endfunction

  function automatic void config_words(ref int words[$], input int width, input int kernel,
                                       input map_t map, input coefficient_grid_t grid, input int shift);
    words.push_back((TYPE_WIDTH << 8) | 1);
    words.push_back(width);
    words.push_back((TYPE_KERNEL << 8) | 1);
    words.push_back(kernel);
    map_words(words, map);
    coefficient_words(words, grid);
    shift_words(words, shift);
  endfunction

endpackage
