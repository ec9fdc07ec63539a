// ============================================================================
// lbp_tb.sv  Self-checking top-level testbench of lbp_top
// ============================================================================

`timescale 1ns / 1ps

module lbp_tb;

  import lbp_model_pkg::*;
  import lbp_stimulus_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int LATENCY          = 12;
  localparam int ERROR_BOUND      = 8;
  localparam int QUIET_CYCLES     = 16;
  localparam int STALL_RECOVERY   = 24;
  localparam int PROGRESS_LIMIT   = 6000;
  localparam longint CYCLE_LIMIT  = 400000;
  localparam int FAIL_PRINT_LIMIT = 25;
  localparam int TURN_SKEW        = 6;

  string  test_name = "workload";
  int     seed      = 1;
  real    period_ns = 6.666;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  wire  [7:0]  scan_out;
  wire  [3:0]  config_error;

  logic [3:0]  in_valid = '0;
  wire  [3:0]  in_ready;
  logic [11:0] in_pixel [4];
  logic [3:0]  in_sync  [4];
  wire  [3:0]  out_valid;
  logic [3:0]  out_ready = '0;
  wire  [11:0] out_pixel [4];
  wire  [3:0]  out_sync  [4];

  initial
    for (int s = 0; s < 4; s++) begin
      in_pixel[s] = '0;
      in_sync[s]  = '0;
    end

  lbp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .config_error (config_error),
    .in0_valid    (in_valid[0]),
    .in0_ready    (in_ready[0]),
    .in0_pixel    (in_pixel[0]),
    .in0_sync     (in_sync[0]),
    .in1_valid    (in_valid[1]),
    .in1_ready    (in_ready[1]),
    .in1_pixel    (in_pixel[1]),
    .in1_sync     (in_sync[1]),
    .in2_valid    (in_valid[2]),
    .in2_ready    (in_ready[2]),
    .in2_pixel    (in_pixel[2]),
    .in2_sync     (in_sync[2]),
    .in3_valid    (in_valid[3]),
    .in3_ready    (in_ready[3]),
    .in3_pixel    (in_pixel[3]),
    .in3_sync     (in_sync[3]),
    .out0_valid   (out_valid[0]),
    .out0_ready   (out_ready[0]),
    .out0_pixel   (out_pixel[0]),
    .out0_sync    (out_sync[0]),
    .out1_valid   (out_valid[1]),
    .out1_ready   (out_ready[1]),
    .out1_pixel   (out_pixel[1]),
    .out1_sync    (out_sync[1]),
    .out2_valid   (out_valid[2]),
    .out2_ready   (out_ready[2]),
    .out2_pixel   (out_pixel[2]),
    .out2_sync    (out_sync[2]),
    .out3_valid   (out_valid[3]),
    .out3_ready   (out_ready[3]),
    .out3_pixel   (out_pixel[3]),
    .out3_sync    (out_sync[3])
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  lbp_stripe_model model  [4];
  lbp_stream       stream [4];
  lbp_random       bench_random;

  longint cycle         = 0;
  bit     checking      = 1'b0;
  bit     in_reset      = 1'b0;
  bit     hold_in_reset = 1'b0;
  int     since_assert  = 0;
  int     since_rise    = 100;
  int     failures      = 0;
  string  first_failure = "";
  bit     finished      = 1'b0;

  // Run options
  bit check_latency = 1'b0;
  bit strict_error  = 1'b0;
  int ready_percent [4] = '{100, 100, 100, 100};
  int gap_percent   [4] = '{0, 0, 0, 0};
  int gap_max       = 4;

  // Port state
  bit          held         [4] = '{0, 0, 0, 0};
  int          gap_left     [4] = '{0, 0, 0, 0};
  int          stall_left   [4] = '{0, 0, 0, 0};
  bit          head_seen    [4] = '{0, 0, 0, 0};
  longint      head_first   [4] = '{0, 0, 0, 0};
  bit          prev_stalled [4] = '{0, 0, 0, 0};
  logic [11:0] prev_pixel   [4] = '{0, 0, 0, 0};
  logic [3:0]  prev_sync    [4] = '{0, 0, 0, 0};
  int          idle_cycles  [4] = '{0, 0, 0, 0};
  int          ready_cycles [4] = '{0, 0, 0, 0};
  bit          error_history [4][16];
  longint      stall_first  [4][$];
  longint      stall_last   [4][$];

  // Statistics
  longint first_accept   = -1;
  longint last_output    = -1;
  longint last_progress  = 0;
  int     latency_max    = 0;
  int     latency_min    = 1 << 30;
  int     latency_count  = 0;
  int     late_after_stall [4] = '{0, 0, 0, 0};
  int     outputs_checked [4] = '{0, 0, 0, 0};
  int     quiet_checks   = 0;
  longint first_output [4][int];
  longint last_output_of [4][int];
  int     pixels_in      = 0;
  int     configs_in     = 0;
  int     refused_cycles [4] = '{0, 0, 0, 0};

  // Review run: no-bubble watch, per-stripe latency, return after a stall,
  // and frames whose output the specification leaves open
  bit     bubble_watch     [4] = '{0, 0, 0, 0};
  bit     bubble_started   [4] = '{0, 0, 0, 0};
  int     bubble_cycles    [4] = '{0, 0, 0, 0};
  bit     latency_on       [4] = '{0, 0, 0, 0};
  bit     recovery_rule    = 1'b0;
  longint stall_recover    [4][$];
  int     recovered_checked [4] = '{0, 0, 0, 0};
  int     recovery_exempt  [4] = '{0, 0, 0, 0};
  bit     loose_active     [4] = '{0, 0, 0, 0};
  bit     loose_frames     [4][int];
  int     loose_last       [4] = '{0, 0, 0, 0};
  longint loose_first      [4] = '{0, 0, 0, 0};
  int     loose_dropped    [4] = '{0, 0, 0, 0};
  int     loose_expected   [4] = '{0, 0, 0, 0};

  initial
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 16; i++)
        error_history[s][i] = 1'b0;

  // ==========================================================================
  // Failures and the end of a run
  // ==========================================================================

  function automatic void fail(string message);
    failures++;
    if (first_failure == "")
      first_failure = $sformatf("cycle %0d: %s", cycle, message);
    if (failures <= FAIL_PRINT_LIMIT)
      $display("CHECK FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void summary();
    for (int s = 0; s < 4; s++)
      $display("stripe %0d: pixels %0d, configuration beats %0d, frames %0d, outputs checked %0d, malformed %0d, failed commits %0d, clears %0d, error %0d",
               s, model[s].pixel_count, model[s].config_count, model[s].frame_count, outputs_checked[s],
               model[s].malformed_count, model[s].commit_fail_count, model[s].clear_count, model[s].error);
    if (latency_count > 0)
      $display("latency: %0d windows, min %0d, max %0d cycles", latency_count, latency_min, latency_max);
    $display("quiet config_error checks: %0d", quiet_checks);
    $display("FIGURE cycles %0d", cycle);
  endfunction

  function automatic void end_run();
    if (finished)
      return;
    finished = 1'b1;
    summary();
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("first failing check: %s", first_failure);
      $display("%0d failing checks", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  // Reset events counted on the rising edge
  always @(posedge clk)
    if (!rst_n) begin
      since_assert <= since_assert + 1;
      since_rise   <= 0;
    end
    else begin
      since_assert <= 0;
      if (since_rise < 100)
        since_rise <= since_rise + 1;
    end

  // Every port is driven and sampled at the falling edge, so that the
  // design sees stable inputs at the rising edge in RTL and in netlists.
  always @(negedge clk) begin
    cycle++;
    if (!rst_n)
      reset_cycle();
    else if (checking) begin
      in_reset = 1'b0;
      if (since_rise <= 1)
        if (in_ready != 4'b0000 || out_valid != 4'b0000)
          fail($sformatf("in_ready %b out_valid %b before the internal reset is released", in_ready, out_valid));
      for (int s = 0; s < 4; s++) begin
        step_input(s);
        step_output(s);
        check_error_timing(s);
      end
      watchdog();
    end
  end

  function automatic void reset_cycle();
    if (!in_reset) begin
      in_reset = 1'b1;
      checking = 1'b1;
      for (int s = 0; s < 4; s++) begin
        model[s].reset();
        head_seen[s]    = 1'b0;
        prev_stalled[s] = 1'b0;
        bubble_started[s] = 1'b0;
        loose_active[s]   = 1'b0;
        idle_cycles[s]  = 0;
        ready_cycles[s] = 0;
        for (int i = 0; i < 16; i++)
          error_history[s][i] = 1'b0;
      end
    end
    if (since_assert >= 1) begin
      if (in_ready != 4'b0000)
        fail($sformatf("in_ready %b during reset", in_ready));
      if (out_valid != 4'b0000)
        fail($sformatf("out_valid %b during reset", out_valid));
      if (config_error != 4'b0000)
        fail($sformatf("config_error %b during reset", config_error));
    end
    for (int s = 0; s < 4; s++) begin
      bit offer;
      offer = hold_in_reset && stream[s].items.size() > 0 && stream[s].items[0].kind == ITEM_BEAT;
      drive_input(s, offer);
      held[s] = offer;
      out_ready[s] = bench_random.chance(50);
    end
    last_progress = cycle;
  endfunction

  function automatic void drive_input(int s, bit offer);
    in_valid[s] = offer;
    if (offer) begin
      in_pixel[s] = stream[s].items[0].data;
      in_sync[s]  = stream[s].items[0].sync;
    end
    else begin
      // Data is left random while valid is low
      in_pixel[s] = bench_random.range(0, 4095);
      in_sync[s]  = bench_random.range(0, 15);
    end
  endfunction

  function automatic bit quiet_reached(int s);
    return !held[s] && idle_cycles[s] >= QUIET_CYCLES && ready_cycles[s] >= QUIET_CYCLES
           && model[s].expected.size() == 0 && !out_valid[s];
  endfunction

  function automatic void step_input(int s);
    bit offer;
    offer = held[s];
    if (!offer) begin
      while (stream[s].items.size() > 0 && gap_left[s] == 0 && stream[s].items[0].kind != ITEM_BEAT) begin
        stim_item_t item;
        item = stream[s].items[0];
        if (item.kind == ITEM_QUIET) begin
          if (!quiet_reached(s))
            break;
          quiet_checks++;
          if (config_error[s] !== model[s].error)
            fail($sformatf("stripe %0d: config_error %b at a quiet point, expected %b", s, config_error[s], model[s].error));
        end
        else if (item.kind == ITEM_GAP)
          gap_left[s] = item.count;
        else if (item.kind == ITEM_STALL) begin
          stall_left[s] = item.count;
          stall_first[s].push_back(cycle);
          stall_last[s].push_back(cycle + item.count - 1);
          stall_recover[s].push_back(-1);
        end
        void'(stream[s].items.pop_front());
      end
      if (gap_left[s] > 0)
        gap_left[s]--;
      else if (stream[s].items.size() > 0 && stream[s].items[0].kind == ITEM_BEAT) begin
        if (gap_percent[s] > 0 && bench_random.chance(gap_percent[s]))
          gap_left[s] = bench_random.range(0, gap_max - 1);
        else
          offer = 1'b1;
      end
    end

    drive_input(s, offer);

    if (in_ready[s])
      ready_cycles[s]++;
    else
      ready_cycles[s] = 0;

    // First cycle with in_ready high after the last stall ended
    if (stall_recover[s].size() > 0 && stall_recover[s][$] < 0 && cycle > stall_last[s][$] && in_ready[s])
      stall_recover[s][$] = cycle;

    // An uncontended stripe with a source that is always valid never sees a bubble
    if (bubble_watch[s] && bubble_started[s] && offer) begin
      bubble_cycles[s]++;
      if (!in_ready[s])
        fail($sformatf("stripe %0d: in_ready low with a beat offered on private banks (model line %0d column %0d, frame %0d)",
                       s, model[s].line, model[s].column, model[s].frame_count));
    end

    if (offer && in_ready[s]) begin
      stim_item_t item;
      item = stream[s].items.pop_front();
      model[s].accept(item.data, item.sync, cycle);
      if (bubble_watch[s])
        bubble_started[s] = 1'b1;
      if (item.position == -2) begin
        loose_frames[s][model[s].frame_count] = 1'b1;
        loose_last[s]   = model[s].frame_count;
        loose_active[s] = 1'b1;
      end
      if (item.sync == CONFIG_SYNC)
        configs_in++;
      else
        pixels_in++;
      if (first_accept < 0)
        first_accept = cycle;
      held[s]        = 1'b0;
      idle_cycles[s] = 0;
      last_progress  = cycle;
    end
    else begin
      held[s] = offer;
      idle_cycles[s]++;
      if (offer)
        refused_cycles[s]++;
    end
  endfunction

  function automatic bit stall_exempt(int s, longint accepted, longint first_valid);
    for (int i = 0; i < stall_first[s].size(); i++)
      if (recovery_rule) begin
        // Exempt only until in_ready rises again after the stall
        if (first_valid >= stall_first[s][i] && (stall_recover[s][i] < 0 || accepted < stall_recover[s][i]))
          return 1'b1;
      end
      else if (accepted <= stall_last[s][i] + STALL_RECOVERY && first_valid >= stall_first[s][i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit after_recovery(int s, longint accepted);
    for (int i = 0; i < stall_first[s].size(); i++)
      if (stall_recover[s][i] >= 0 && accepted >= stall_recover[s][i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Output of a frame that the specification leaves open: the model's beats
  // of it are dropped, and a beat that appears no later than the acceptance
  // of the next expected beat's newest pixel cannot belong to it
  function automatic void drop_loose_expected(int s);
    while (model[s].expected.size() > 0 && loose_frames[s].exists(model[s].expected[0].frame)) begin
      void'(model[s].expected.pop_front());
      loose_expected[s]++;
    end
  endfunction

  function automatic bit loose_beat(int s);
    if (!loose_active[s])
      return 1'b0;
    if (model[s].expected.size() == 0)
      return 1'b1;
    if (model[s].expected[0].frame < loose_last[s])
      return 1'b0;
    return model[s].expected[0].accept_cycle >= loose_first[s];
  endfunction

  function automatic void step_output(int s);
    bit ready;
    if (prev_stalled[s])
      if (!out_valid[s] || out_pixel[s] !== prev_pixel[s] || out_sync[s] !== prev_sync[s])
        fail($sformatf("stripe %0d: output beat changed while out_ready was low (pixel %h sync %b, was %h %b)",
                       s, out_pixel[s], out_sync[s], prev_pixel[s], prev_sync[s]));

    if (stall_left[s] > 0) begin
      stall_left[s]--;
      ready = 1'b0;
    end
    else
      ready = bench_random.chance(ready_percent[s]);
    out_ready[s] = ready;

    if (loose_frames[s].size() > 0)
      drop_loose_expected(s);
    if (out_valid[s] && !prev_stalled[s])
      loose_first[s] = cycle;

    if (out_valid[s] && loose_beat(s)) begin
      if (ready)
        loose_dropped[s]++;
    end
    else if (out_valid[s]) begin
      if (model[s].expected.size() == 0) begin
        if (ready || !prev_stalled[s])
          fail($sformatf("stripe %0d: output beat with none expected (pixel %h sync %b)", s, out_pixel[s], out_sync[s]));
      end
      else begin
        if (!head_seen[s]) begin
          head_seen[s]  = 1'b1;
          head_first[s] = cycle;
        end
        if (ready) begin
          lbp_expected_t expected;
          int latency;
          expected = model[s].expected.pop_front();
          if (out_pixel[s] !== expected.pixel || out_sync[s] !== expected.sync)
            fail($sformatf("stripe %0d frame %0d line %0d column %0d: output pixel %h sync %b, expected pixel %h sync %b",
                           s, expected.frame, expected.line, expected.column,
                           out_pixel[s], out_sync[s], expected.pixel, expected.sync));
          if (expected.frame > loose_last[s])
            loose_active[s] = 1'b0;
          latency = int'(head_first[s] - expected.accept_cycle);
          if (check_latency || latency_on[s]) begin
            if (stall_exempt(s, expected.accept_cycle, head_first[s])) begin
              if (latency != LATENCY)
                late_after_stall[s]++;
              if (recovery_rule)
                recovery_exempt[s]++;
            end
            else begin
              if (recovery_rule && after_recovery(s, expected.accept_cycle))
                recovered_checked[s]++;
              latency_count++;
              if (latency > latency_max)
                latency_max = latency;
              if (latency < latency_min)
                latency_min = latency;
              if (latency != LATENCY)
                fail($sformatf("stripe %0d frame %0d line %0d column %0d: latency %0d cycles, expected %0d",
                               s, expected.frame, expected.line, expected.column, latency, LATENCY));
            end
          end
          if (!first_output[s].exists(expected.frame))
            first_output[s][expected.frame] = cycle;
          last_output_of[s][expected.frame] = cycle;
          outputs_checked[s]++;
          head_seen[s]  = 1'b0;
          last_output   = cycle;
          last_progress = cycle;
        end
      end
    end
    prev_stalled[s] = out_valid[s] && !ready;
    prev_pixel[s]   = out_pixel[s];
    prev_sync[s]    = out_sync[s];
  endfunction

  // config_error follows its cause within ERROR_BOUND cycles, in runs without stalls
  function automatic void check_error_timing(int s);
    if (strict_error) begin
      bit allowed = 1'b0;
      for (int t = 1; t <= ERROR_BOUND; t++)
        if (error_history[s][(cycle - t) & 15] == config_error[s])
          allowed = 1'b1;
      if (!allowed)
        fail($sformatf("stripe %0d: config_error %b, expected %b within %0d cycles of its cause",
                       s, config_error[s], error_history[s][(cycle - ERROR_BOUND) & 15], ERROR_BOUND));
    end
    error_history[s][cycle & 15] = model[s].error;
  endfunction

  function automatic bit work_pending();
    for (int s = 0; s < 4; s++)
      if (stream[s].items.size() > 0 || held[s] || model[s].expected.size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void watchdog();
    if (work_pending() && cycle - last_progress > PROGRESS_LIMIT) begin
      for (int s = 0; s < 4; s++)
        $display("stripe %0d: %0d items left, %0d outputs expected, in_ready %b, out_valid %b",
                 s, stream[s].items.size(), model[s].expected.size(), in_ready[s], out_valid[s]);
      fail($sformatf("no beat moved for %0d cycles", PROGRESS_LIMIT));
      end_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("run exceeded %0d cycles", CYCLE_LIMIT));
      end_run();
    end
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  function automatic bit idle();
    for (int s = 0; s < 4; s++)
      if (stream[s].items.size() > 0 || held[s] || gap_left[s] > 0 || model[s].expected.size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle();
    @(posedge clk);
    while (!idle())
      @(posedge clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic void quiet_all();
    for (int s = 0; s < 4; s++)
      stream[s].quiet();
  endfunction

  // Asserted asynchronously, a fifth of a cycle after a rising edge. With
  // hold set, a beat offered at that moment stays offered through the reset.
  task automatic assert_reset(bit hold);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    hold_in_reset = hold;
    for (int s = 0; s < 4; s++) begin
      bit         keep;
      stim_item_t head;
      keep = hold && held[s];
      if (keep)
        head = stream[s].items[0];
      stream[s].items.delete();
      if (keep)
        stream[s].items.push_back(head);
      held[s]       = keep;
      gap_left[s]   = 0;
      stall_left[s] = 0;
      stream[s].restart(keep, head.data, head.sync);
    end
  endtask

  task automatic release_reset(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  function automatic void set_ready(int percent);
    for (int s = 0; s < 4; s++)
      ready_percent[s] = percent;
  endfunction

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic run_workload();
    real rate;
    stream[0].configure(1024, 5, whole_map(0), gauss_grid(), 8);
    stream[1].configure(640, 5, whole_map(5), edge_grid(), 4);
    stream[2].configure(512, 5, half_map(10, 1'b0), stream[2].random_grid(), 12);
    stream[3].configure(480, 5, half_map(10, 1'b1), gauss_grid(), 8);
    release_reset(2);

    stream[0].frame(shape(1024, 15));
    repeat (2) stream[1].frame(shape(640, 12));
    repeat (2) stream[2].frame(shape(512, 15));
    repeat (2) stream[3].frame(shape(480, 16));
    wait_idle();

    rate = real'(pixels_in) / real'(last_output - first_accept + 1);
    $display("workload: %0d pixels accepted from cycle %0d to the last output at cycle %0d",
             pixels_in, first_accept, last_output);
    $display("FIGURE pixels_per_cycle %.3f", rate);
  endtask

  // ==========================================================================
  // Run: fixed latency without contention
  // ==========================================================================

  task automatic run_latency();
    stim_item_t inserted[$];
    int         words[$];
    int         width;
    int         kernel;
    int         next_width;
    int         next_kernel;
    int         lines;

    check_latency = 1'b1;

    // Stripe 0: full width, kernel 5 then 3, switched inside the first frame
    stream[0].configure(1024, 5, whole_map(0), gauss_grid(), 8);
    words.delete();
    config_words(words, 1024, 3, stream[0].random_map(0, 3, 1024), stream[0].random_grid(), 9);
    inserted.delete();
    insert_words(inserted, at(2, 100), words);
    stream[0].frame(shape(1024, 5), inserted);
    stream[0].frame(shape(1024, 3));

    // Stripe 1: width and kernel change at every frame, next set sent inside the frame before
    begin
      int widths [5] = '{640, 128, 32, 512, 256};
      int kernels[5] = '{5, 3, 5, 3, 5};
      int heights[5] = '{6, 8, 10, 4, 6};
      stream[1].configure(widths[0], kernels[0], stream[1].random_map(5, kernels[0], widths[0]), edge_grid(), 4);
      for (int f = 0; f < 5; f++) begin
        inserted.delete();
        if (f < 4) begin
          words.delete();
          config_words(words, widths[f + 1], kernels[f + 1],
                       stream[1].random_map(5, kernels[f + 1], widths[f + 1]), stream[1].random_grid(), 10 + f);
          insert_words(inserted, at(heights[f] - 2, 3), words);
        end
        stream[1].frame(shape(widths[f], heights[f]), inserted);
      end
    end

    // Stripe 2: back-to-back frames, new coefficients in every frame, some
    // frames without frame end, one frame with input gaps
    stream[2].configure(256, 5, whole_map(10), gauss_grid(), 8);
    for (int f = 0; f < 6; f++) begin
      frame_shape_t frame_shape;
      frame_shape = shape(256, 5);
      frame_shape.end_flag = (f % 2 == 1);
      inserted.delete();
      words.delete();
      coefficient_words(words, stream[2].random_grid());
      shift_words(words, 6 + f);
      insert_words(inserted, at(bench_random.range(1, 4), bench_random.range(0, 255)), words);
      if (f == 3)
        for (int g = 0; g < 12; g++)
          insert_control(inserted, at(bench_random.range(0, 4), bench_random.range(1, 255)), ITEM_GAP, bench_random.range(1, 5));
      stream[2].frame(frame_shape, inserted);
    end

    // Stripe 3: random width, kernel and map at every frame
    kernel = 5;
    width  = 96;
    stream[3].configure(width, kernel, stream[3].random_map(15, kernel, width), stream[3].random_grid(), 11);
    for (int pixels = 0; pixels < 7000; pixels += width * lines) begin
      lines       = bench_random.range(kernel, kernel + 3);
      next_kernel = bench_random.chance(50) ? 3 : 5;
      next_width  = 4 * bench_random.range(8, 128);
      words.delete();
      config_words(words, next_width, next_kernel, stream[3].random_map(15, next_kernel, next_width),
                   stream[3].random_grid(), bench_random.range(7, 12));
      inserted.delete();
      insert_words(inserted, at(bench_random.range(1, lines - 1), bench_random.range(0, width - 1)), words);
      stream[3].frame(shape(width, lines), inserted);
      width  = next_width;
      kernel = next_kernel;
    end

    release_reset(2);
    quiet_all();
    wait_idle();
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Run: return to the fixed latency after a stall
  // ==========================================================================

  task automatic run_stall();
    stim_item_t inserted[$];

    check_latency = 1'b1;

    stream[0].configure(256, 5, whole_map(0), gauss_grid(), 8);
    inserted.delete();
    insert_control(inserted, at(3, 100), ITEM_STALL, 5);
    insert_control(inserted, at(6, 10), ITEM_STALL, 30);
    stream[0].frame(shape(256, 8), inserted);
    inserted.delete();
    insert_control(inserted, at(5, 200), ITEM_STALL, 3);
    stream[0].frame(shape(256, 8), inserted);

    // Short stalls of one to eight cycles, the smallest that fill the input queue
    stream[1].configure(128, 3, half_map(5, 1'b0), edge_grid(), 4);
    inserted.delete();
    for (int i = 0; i < 6; i++)
      insert_control(inserted, at(2 + i, 60), ITEM_STALL, (i < 4) ? i + 1 : 4 * (i - 2));
    stream[1].frame(shape(128, 10), inserted);

    // A long stall across a frame boundary
    stream[2].configure(512, 5, whole_map(10), stream[2].random_grid(), 12);
    inserted.delete();
    insert_control(inserted, at(5, 500), ITEM_STALL, 50);
    stream[2].frame(shape(512, 6), inserted);
    stream[2].frame(shape(512, 5));

    // Input gaps are not stalls and keep the latency
    stream[3].configure(64, 5, half_map(15, 1'b1), gauss_grid(), 8);
    gap_percent[3] = 25;
    for (int f = 0; f < 4; f++) begin
      inserted.delete();
      if (f == 2)
        insert_control(inserted, at(4, 30), ITEM_STALL, 12);
      stream[3].frame(shape(64, 8), inserted);
    end

    release_reset(2);
    wait_idle();
    for (int s = 0; s < 4; s++)
      $display("stripe %0d: %0d stalls, %0d windows off the fixed latency within %0d cycles after a stall",
               s, stall_first[s].size(), late_after_stall[s], STALL_RECOVERY);
  endtask

  // ==========================================================================
  // Run: packets, malformed packets and the error bit
  // ==========================================================================

  function automatic frame_shape_t small_frame();
    return shape(32, 6);
  endfunction

  function automatic void error_then_clear(int s);
    stream[s].quiet();
    stream[s].clear();
    stream[s].quiet();
  endfunction

  function automatic void case_after_frame_start(int s);
    stim_item_t inserted[$];
    int         words[$];
    coefficient_words(words, stream[s].random_grid());
    shift_words(words, 10);
    insert_words(inserted, at(0, 1), words);
    stream[s].frame(small_frame(), inserted);
    stream[s].frame(small_frame());
    stream[s].quiet();
  endfunction

  function automatic void case_coefficients_every_frame(int s);
    for (int f = 0; f < 4; f++) begin
      stim_item_t inserted[$];
      int         words[$];
      coefficient_words(words, stream[s].random_grid());
      shift_words(words, 8 + f);
      insert_words(inserted, at(bench_random.range(1, 5), bench_random.range(0, 31)), words);
      stream[s].frame(small_frame(), inserted);
    end
    stream[s].quiet();
  endfunction

  function automatic void case_shifts(int s);
    int shifts[10] = '{0, 1, 2, 3, 5, 8, 11, 13, 15, 4};
    stream[s].set_coefficients(constant_grid(127));
    foreach (shifts[i]) begin
      stim_item_t inserted[$];
      int         words[$];
      if (i == 8)
        coefficient_words(words, constant_grid(-128));
      else if (i == 9)
        coefficient_words(words, stream[s].random_grid());
      if (i + 1 < 10)
        shift_words(words, shifts[i + 1]);
      insert_words(inserted, at(3, 7), words);
      if (i == 0)
        stream[s].set_shift(shifts[0]);
      stream[s].frame(small_frame(), inserted);
    end
    stream[s].quiet();
  endfunction

  function automatic void case_bad_types(int s);
    stream[s].header(0, 0);
    error_then_clear(s);
    stream[s].header(0, 3);
    repeat (3) stream[s].word(12'h123);
    // The packet after a malformed one is parsed as usual
    stream[s].set_shift(3);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(7, 1);
    stream[s].word(5);
    error_then_clear(s);
    stream[s].header(15, 2);
    stream[s].word(12'hfff);
    stream[s].word(0);
    stream[s].set_shift(6);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(9, 0);
    error_then_clear(s);
  endfunction

  function automatic void case_bad_lengths(int s);
    stream[s].header(TYPE_WIDTH, 2);
    stream[s].word(64);
    stream[s].word(64);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(TYPE_KERNEL, 0);
    error_then_clear(s);
    stream[s].header(TYPE_COEFFICIENTS, 24);
    repeat (24) stream[s].word(12'h07f);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(TYPE_COEFFICIENTS, 26);
    repeat (26) stream[s].word(12'h002);
    stream[s].set_shift(2);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(TYPE_SHIFT, 3);
    repeat (3) stream[s].word(1);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(TYPE_MAP, 4);
    repeat (4) stream[s].word(5 * s);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(TYPE_MAP, 6);
    for (int n = 0; n < 6; n++)
      stream[s].word(5 * s + 4 - (n % 5));
    error_then_clear(s);
    stream[s].header(TYPE_CLEAR, 1);
    stream[s].word(0);
    error_then_clear(s);
  endfunction

  function automatic void case_reserved_bits(int s);
    coefficient_grid_t grid;
    map_t              map;
    // Width 32 with bit 11
    stream[s].header(TYPE_WIDTH, 1);
    stream[s].word(12'h820);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(TYPE_KERNEL, 1);
    stream[s].word(12'h00b);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(TYPE_KERNEL, 1);
    stream[s].word(12'h105);
    error_then_clear(s);
    // One bad word drops the whole coefficient packet
    grid = stream[s].random_grid();
    stream[s].header(TYPE_COEFFICIENTS, 25);
    for (int i = 0; i < 25; i++)
      stream[s].word((i == 12) ? 12'h17f : (grid[i] & 8'hff));
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(TYPE_SHIFT, 1);
    stream[s].word(12'h013);
    stream[s].frame(small_frame());
    error_then_clear(s);
    stream[s].header(TYPE_SHIFT, 1);
    stream[s].word(12'h801);
    error_then_clear(s);
    map = half_map(5 * s, 1'b1);
    stream[s].header(TYPE_MAP, 5);
    for (int n = 0; n < 5; n++)
      stream[s].word(((n == 3) ? 12'h080 : 12'h000) | (map[n].upper << 6) | (map[n].half << 5) | map[n].bank);
    stream[s].frame(small_frame());
    error_then_clear(s);
  endfunction

  function automatic void case_pixel_interrupts(int s);
    stim_item_t inserted[$];
    int         words[$];
    int         first[$];
    int         rest[$];
    // Header and ten words, a line of pixels, then the other fifteen words
    coefficient_words(words, stream[s].random_grid());
    foreach (words[i])
      if (i <= 10)
        first.push_back(words[i]);
      else
        rest.push_back(words[i]);
    insert_words(inserted, at(2, 5), first);
    insert_words(inserted, at(3, 0), rest);
    stream[s].frame(small_frame(), inserted);
    stream[s].frame(small_frame());
    error_then_clear(s);
    // A pixel outside a frame also interrupts; the word after it is still
    // counted as payload, so the clear packet that follows is a packet.
    stream[s].header(TYPE_SHIFT, 1);
    stream[s].beat(12'h555, 4'b0000);
    stream[s].quiet();
    stream[s].word(5);
    stream[s].quiet();
    stream[s].clear();
    stream[s].quiet();
    stream[s].frame(small_frame());
    stream[s].quiet();
  endfunction

  function automatic void case_clear_then_error(int s);
    stream[s].header(0, 0);
    stream[s].quiet();
    stream[s].clear();
    stream[s].header(TYPE_SHIFT, 2);
    stream[s].word(1);
    stream[s].word(1);
    stream[s].quiet();
    stream[s].clear();
    stream[s].quiet();
    // The later packet of a type wins
    stream[s].set_shift(3);
    stream[s].set_shift(9);
    stream[s].set_coefficients(constant_grid(3));
    stream[s].set_coefficients(stream[s].random_grid());
    stream[s].frame(small_frame());
    stream[s].quiet();
  endfunction

  task automatic run_config_packets();
    check_latency = 1'b1;
    strict_error  = 1'b1;
    for (int s = 0; s < 4; s++)
      stream[s].configure(32, (s % 2) ? 3 : 5, whole_map(5 * s), stream[s].random_grid(), 9);
    release_reset(2);
    for (int s = 0; s < 4; s++) begin
      stream[s].frame(small_frame());
      stream[s].quiet();
    end
    for (int c = 0; c < 8; c++) begin
      int s = c % 4;
      case (c)
        0: case_after_frame_start(s);
        1: case_coefficients_every_frame(s);
        2: case_shifts(s);
        3: case_bad_types(s);
        4: case_bad_lengths(s);
        5: case_reserved_bits(s);
        6: case_pixel_interrupts(s);
        default: case_clear_then_error(s);
      endcase
    end
    quiet_all();
    wait_idle();
  endtask

  // ==========================================================================
  // Run: commit rules and framing
  // ==========================================================================

  // A set that fails its commit, seen twice, then corrected
  function automatic void failing_set(int s, int width, int kernel, map_t map, int good_width, int good_kernel, map_t good_map);
    stream[s].set_width(width);
    stream[s].set_kernel(kernel);
    stream[s].set_map(map);
    stream[s].set_coefficients(stream[s].random_grid());
    stream[s].set_shift(bench_random.range(5, 10));
    stream[s].frame(shape(32, 6));
    error_then_clear(s);
    stream[s].frame(shape(32, 5));
    stream[s].quiet();
    stream[s].set_width(good_width);
    stream[s].set_kernel(good_kernel);
    stream[s].set_map(good_map);
    stream[s].clear();
    stream[s].frame(shape(32, 5));
    stream[s].quiet();
  endfunction

  function automatic void passing_set(int s, int width, int kernel, map_t map);
    stream[s].set_width(width);
    stream[s].set_kernel(kernel);
    stream[s].set_map(map);
    stream[s].frame(shape(width, kernel + 1));
    stream[s].quiet();
  endfunction

  function automatic void case_rule_width(int s);
    int widths[7] = '{30, 28, 34, 1028, 2047, 0, 1022};
    foreach (widths[i])
      failing_set(s, widths[i], 5, whole_map(5 * s), 32, 5, whole_map(5 * s));
    passing_set(s, 36, 3, whole_map(5 * s));
    // C4 at 528, whose only bits above 512 are bits 9 and 4, with one half
    // slot at a time, since the rule is checked slot by slot
    for (int n = 0; n < 5; n++) begin
      map_t map;
      map = whole_map(5 * s);
      map[n].half  = 1'b1;
      map[n].upper = n % 2;
      failing_set(s, 528, 5, map, 32, 5, whole_map(5 * s));
    end
    passing_set(s, 528, 5, whole_map(5 * s));
  endfunction

  function automatic void case_rule_kernel(int s);
    int kernels[6] = '{4, 0, 1, 7, 2, 6};
    foreach (kernels[i])
      failing_set(s, 32, kernels[i], whole_map(5 * s), 32, (i % 2) ? 3 : 5, half_map(5 * s, i % 2));
  endfunction

  function automatic void case_rule_banks(int s);
    map_t map;
    int   base;
    base = 5 * s;
    // C3: bank 20 and above in a slot below K
    map = whole_map(base);
    map[0].bank = 20;
    failing_set(s, 32, 5, map, 32, 5, whole_map(base));
    map = whole_map(base);
    map[2].bank = 31;
    failing_set(s, 32, 3, map, 32, 3, whole_map(base));
    // Slots at K and above are ignored
    map = whole_map(base);
    map[3].bank = 25;
    map[4].bank = (base + 7) % 20;
    passing_set(s, 32, 3, map);
    // C4: half slot with a width above 512
    map = whole_map(base);
    map[1].half = 1'b1;
    failing_set(s, 516, 5, map, 32, 5, whole_map(base));
    failing_set(s, 1024, 5, half_map(base, 1'b0), 32, 5, whole_map(base));
    passing_set(s, 512, 3, half_map(base, 1'b1));
  endfunction

  function automatic void case_rule_sharing(int s);
    map_t map;
    int   base;
    base = 5 * s;
    // C5: two whole slots, whole and half, two halves of one half
    map = whole_map(base);
    map[3].bank = base;
    failing_set(s, 32, 5, map, 32, 5, whole_map(base));
    map = whole_map(base);
    map[1].bank = base;
    map[1].half = 1'b1;
    failing_set(s, 32, 3, map, 32, 3, whole_map(base));
    map = half_map(base, 1'b0);
    map[4].bank = base + 2;
    failing_set(s, 32, 5, map, 32, 5, whole_map(base));
    // Two halves of one bank, and a duplicate above K
    map = half_map(base, 1'b0);
    map[1].bank  = base;
    map[1].upper = 1'b1;
    passing_set(s, 64, 5, map);
    map = whole_map(base);
    map[3] = map[0];
    map[4] = map[1];
    passing_set(s, 32, 3, map);
  endfunction

  // Width change to 640 without a whole-slot map, and a kernel change
  // without a new map
  function automatic void case_change_without_map(int s);
    map_t map;
    int   base;
    base = 5 * s;
    stream[s].set_width(256);
    stream[s].set_kernel(3);
    stream[s].set_map(half_map(base, 1'b1));
    stream[s].frame(shape(256, 4));
    stream[s].quiet();
    stream[s].set_width(640);
    stream[s].set_coefficients(stream[s].random_grid());
    stream[s].frame(shape(640, 3));
    error_then_clear(s);
    stream[s].set_map(whole_map(base));
    stream[s].frame(shape(640, 3));
    stream[s].quiet();

    map = whole_map(base);
    map[3].bank = 31;
    map[4].bank = 30;
    stream[s].set_width(64);
    stream[s].set_kernel(3);
    stream[s].set_map(map);
    stream[s].frame(shape(64, 4));
    stream[s].quiet();
    stream[s].set_kernel(5);
    stream[s].frame(shape(64, 6));
    error_then_clear(s);
    map[3] = map[0];
    map[4] = map[1];
    stream[s].set_map(map);
    stream[s].frame(shape(64, 6));
    error_then_clear(s);
    stream[s].set_map(whole_map(base));
    stream[s].frame(shape(64, 6));
    stream[s].quiet();
  endfunction

  function automatic void case_framing(int s);
    frame_shape_t frame_shape;
    stream[s].set_width(64);
    stream[s].set_kernel(5);
    stream[s].set_map(whole_map(5 * s));
    // Over-long line inside the frame
    frame_shape = shape(64, 7);
    frame_shape.long_line  = 3;
    frame_shape.long_extra = 17;
    stream[s].frame(frame_shape);
    // Pixels after the frame end, and outside any frame
    frame_shape = shape(64, 6);
    frame_shape.trailing = 9;
    stream[s].frame(frame_shape);
    // A frame without frame end, ended by the next frame start
    frame_shape = shape(64, 6);
    frame_shape.end_flag = 1'b0;
    stream[s].frame(frame_shape);
    // Line end flags absent or scattered
    frame_shape = shape(64, 6);
    frame_shape.line_end_mode = 1;
    stream[s].frame(frame_shape);
    frame_shape = shape(64, 6);
    frame_shape.line_end_mode = 2;
    stream[s].frame(frame_shape);
    // Fewer lines than the kernel
    stream[s].frame(shape(64, 3));
    stream[s].frame(shape(64, 5));
    stream[s].quiet();
  endfunction

  task automatic run_config_commit();
    check_latency = 1'b1;
    strict_error  = 1'b1;
    for (int s = 0; s < 4; s++)
      stream[s].configure(32, 5, whole_map(5 * s), stream[s].random_grid(), 9);
    release_reset(2);
    for (int s = 0; s < 4; s++) begin
      stream[s].frame(shape(32, 5));
      stream[s].quiet();
    end
    for (int c = 0; c < 6; c++) begin
      int s = (c < 4) ? c : ((c == 4) ? 3 : 1);
      case (c)
        0: case_rule_width(s);
        1: case_rule_kernel(s);
        2: case_rule_banks(s);
        3: case_rule_sharing(s);
        4: case_change_without_map(s);
        default: case_framing(s);
      endcase
    end
    quiet_all();
    wait_idle();
  endtask

  // ==========================================================================
  // Run: overlapping maps
  // ==========================================================================

  // Frame f_next of stripe s_next must begin its output after the last
  // output of frame f_first of stripe s_first
  function automatic void check_served_after(string label, int s_first, int f_first, int s_next, int f_next);
    if (!last_output_of[s_first].exists(f_first) || !first_output[s_next].exists(f_next))
      fail($sformatf("%s: frames without output", label));
    else if (first_output[s_next][f_next] <= last_output_of[s_first][f_first])
      fail($sformatf("%s: stripe %0d frame %0d began at cycle %0d, before stripe %0d frame %0d ended at cycle %0d",
                     label, s_next, f_next, first_output[s_next][f_next], s_first, f_first, last_output_of[s_first][f_first]));
    else
      $display("%s: stripe %0d frame %0d ended at cycle %0d, stripe %0d frame %0d began at cycle %0d",
               label, s_first, f_first, last_output_of[s_first][f_first], s_next, f_next, first_output[s_next][f_next]);
  endfunction

  task automatic run_overlap();
    stim_item_t inserted[$];
    int         words[$];
    map_t       map;

    // Stripes 0 and 1 on the same half banks, stripe 2 on part of them,
    // stripe 3 on the other halves of three of those banks
    stream[0].configure(128, 5, half_map(0, 1'b0), gauss_grid(), 8);
    stream[1].configure(128, 5, half_map(0, 1'b0), edge_grid(), 4);
    map = half_map(2, 1'b0);
    map[3].bank = 19;
    map[4].bank = 0;
    stream[2].configure(96, 3, map, stream[2].random_grid(), 11);
    stream[3].configure(64, 3, half_map(0, 1'b1), gauss_grid(), 8);
    release_reset(2);

    // Owner's frames back to back while others wait; stripe 0 moves to
    // banks 15 to 19 from its third frame, committed while its second runs
    stream[0].frame(shape(128, 6));
    map_words(words, whole_map(15));
    insert_words(inserted, at(2, 40), words);
    stream[0].frame(shape(128, 6), inserted);
    stream[0].frame(shape(128, 6));
    stream[1].gap(30);
    repeat (3) stream[1].frame(shape(128, 6));
    repeat (3) stream[2].frame(shape(96, 5));
    repeat (4) stream[3].frame(shape(64, 5));
    quiet_all();
    wait_idle();

    // Stripe 1 claimed while stripe 0's first frame ran, so it goes before
    // stripe 0's second frame
    if (!first_output[1].exists(1) || !first_output[0].exists(2))
      fail("overlap: frames without output");
    else begin
      $display("overlap: stripe 1 frame 1 first output at cycle %0d, stripe 0 frame 2 at cycle %0d",
               first_output[1][1], first_output[0][2]);
      if (first_output[1][1] > first_output[0][2])
        fail("overlap: the owner's next frame went before the stripe that was waiting");
    end

    // Three stripes on one set of half banks, mixed widths and kernels
    stream[0].configure(64, 3, half_map(5, 1'b1), stream[0].random_grid(), 10);
    stream[1].configure(96, 5, half_map(5, 1'b1), stream[1].random_grid(), 10);
    stream[2].configure(160, 3, half_map(5, 1'b1), stream[2].random_grid(), 10);
    stream[3].configure(64, 5, half_map(5, 1'b0), stream[3].random_grid(), 10);
    for (int f = 0; f < 3; f++)
      for (int s = 0; s < 4; s++) begin
        frame_shape_t frame_shape;
        frame_shape = shape(stream[s].next_width(), 6);
        frame_shape.end_flag = (f != 1);
        stream[s].frame(frame_shape);
      end
    quiet_all();
    wait_idle();

    // One-line frames queue claims behind a long frame of another stripe,
    // so that two frames of one stripe wait at once
    stream[0].configure(256, 5, half_map(10, 1'b0), stream[0].random_grid(), 10);
    stream[1].configure(32, 3, half_map(10, 1'b0), stream[1].random_grid(), 10);
    stream[2].configure(32, 3, half_map(10, 1'b0), stream[2].random_grid(), 10);
    stream[0].frame(shape(256, 8));
    for (int f = 0; f < 6; f++) begin
      stream[1].frame(shape(32, (f % 3 == 2) ? 4 : 1));
      stream[2].frame(shape(32, (f % 2) ? 3 : 1));
    end
    stream[0].frame(shape(256, 5));
    quiet_all();
    wait_idle();

    // Four stripes on one group of whole banks at a time, so that every
    // half bank queues three stripes and every row stream meets every bank.
    // All first frames claim before any second frame, so a second frame
    // must never be served ahead of another stripe's first frame.
    for (int group = 0; group < 4; group++) begin
      int first_frame  [4];
      int second_frame [4];
      for (int s = 0; s < 4; s++) begin
        int width;
        width = 4 * bench_random.range(8, 12);
        stream[s].configure(width, 5, whole_map(5 * group), stream[s].random_grid(), 10);
        stream[s].frame(shape(width, 9));
        first_frame[s] = stream[s].planner.frame_count;
        stream[s].frame(shape(width, 5));
        second_frame[s] = stream[s].planner.frame_count;
      end
      quiet_all();
      wait_idle();
      for (int s = 0; s < 4; s++)
        for (int other = 0; other < 4; other++)
          if (other != s) begin
            if (!first_output[s].exists(second_frame[s]) || !first_output[other].exists(first_frame[other]))
              fail($sformatf("overlap: banks %0d to %0d, frames without output", 5 * group, 5 * group + 4));
            else if (first_output[s][second_frame[s]] < first_output[other][first_frame[other]])
              fail($sformatf("overlap: banks %0d to %0d, stripe %0d served its second frame before the first frame of stripe %0d",
                             5 * group, 5 * group + 4, s, other));
          end
    end

    // Frames cut one or two pixels after their frame start, so that frame
    // starts follow each other within a claim's wait. Stripes 0 and 2 share
    // the lower halves of banks 0 to 4 and stripes 1 and 3 the upper halves,
    // so claims queue while the other pair contends for the same banks.
    for (int s = 0; s < 4; s++)
      stream[s].configure(32, 5, half_map(0, s % 2), stream[s].random_grid(), 8);
    for (int round = 0; round < 16; round++)
      for (int s = 0; s < 4; s++) begin
        int width;
        width = 32 + 4 * ((round + s) % 4);
        stream[s].set_kernel((round % 2) ? 3 : 5);
        stream[s].set_width(width);
        stream[s].gap(bench_random.range(0, 3));
        stream[s].frame(shape(width, 1 + (round / 4) % 3));
        stream[s].beat(stream[s].random_pixel(), 4'b0101);
        if (round >= 8)
          stream[s].beat(stream[s].random_pixel(), 4'b0000);
        stream[s].frame(shape(width, 5 + round % 3));
      end
    quiet_all();
    wait_idle();

    protocol_cases();
  endtask

  // ==========================================================================
  // Cases of the protocol models
  // ==========================================================================

  // Every stripe sends a set of 38 beats first, so its frame starts fall in
  // the cycles that its gaps give.
  task automatic protocol_cases();
    // TB-2: stripe 0 cuts a frame that waits for half banks held by stripe 1,
    // then moves to free half banks. Its next frame start is held until the
    // cut frame has been granted.
    begin
      int holder;
      int moved;
      stream[1].configure(256, 5, half_map(10, 1'b0), stream[1].random_grid(), 10);
      stream[1].frame(shape(256, 8));
      holder = stream[1].planner.frame_count;
      stream[0].configure(64, 3, half_map(10, 1'b0), stream[0].random_grid(), 9);
      stream[0].gap(20);
      stream[0].beat(stream[0].random_pixel(), 4'b0101);
      stream[0].set_map(half_map(15, 1'b0));
      stream[0].frame(shape(64, 5));
      moved = stream[0].planner.frame_count;
      quiet_all();
      wait_idle();
      check_served_after("TB-2", 1, holder, 0, moved);
    end

    // TB-3: one-line frames back to back on every stripe at once, each on
    // half banks of its own, so that a stripe's third claim follows its first
    // release and claims and releases of different stripes meet in one cycle
    for (int s = 0; s < 4; s++) begin
      stream[s].configure(32, 3, half_map(5 * s, 1'b1), stream[s].random_grid(), 9);
      repeat (3) stream[s].frame(shape(32, 1));
      stream[s].frame(shape(32, 4));
    end
    quiet_all();
    wait_idle();

    // TB-4: stripe 1 owns the half banks, then stripes 0 and 3 claim them in
    // that order
    begin
      int owner_frame;
      int second;
      int third;
      for (int s = 0; s < 4; s++)
        if (s != 2)
          stream[s].configure(64, 5, half_map(15, 1'b1), stream[s].random_grid(), 10);
      stream[1].frame(shape(64, 8));
      owner_frame = stream[1].planner.frame_count;
      stream[0].gap(40);
      stream[0].frame(shape(64, 5));
      second = stream[0].planner.frame_count;
      stream[3].gap(80);
      stream[3].frame(shape(64, 5));
      third = stream[3].planner.frame_count;
      quiet_all();
      wait_idle();
      check_served_after("TB-4", 1, owner_frame, 0, second);
      check_served_after("TB-4", 0, second, 3, third);
    end

    // TB-5: claims in consecutive cycles, stripe 0 on X and Y, stripe 1 on
    // X, stripe 2 on Y and X in the other slot order
    begin
      map_t map [3];
      int   frames [3];
      map[0] = half_map(12, 1'b0);
      map[1] = half_map(15, 1'b0);
      map[1][0] = map[0][0];
      map[2] = half_map(16, 1'b1);
      map[2][0] = map[0][1];
      map[2][1] = map[0][0];
      for (int s = 0; s < 3; s++) begin
        stream[s].configure(64, 3, map[s], stream[s].random_grid(), 9);
        stream[s].gap(s);
        stream[s].frame(shape(64, 6));
        frames[s] = stream[s].planner.frame_count;
      end
      quiet_all();
      wait_idle();
      check_served_after("TB-5", 0, frames[0], 1, frames[1]);
      check_served_after("TB-5", 1, frames[1], 2, frames[2]);
    end

    // TB-6: stripe 0 runs three frames back to back, and stripe 1 claims the
    // same half banks two cycles after stripe 0's second claim. Stripe 1
    // waits for both earlier frames and goes before stripe 0's third.
    begin
      int frames [3];
      int waiter;
      stream[0].configure(64, 5, half_map(5, 1'b0), stream[0].random_grid(), 10);
      for (int f = 0; f < 3; f++) begin
        stream[0].frame(shape(64, 6));
        frames[f] = stream[0].planner.frame_count;
      end
      stream[1].configure(64, 5, half_map(5, 1'b0), stream[1].random_grid(), 10);
      stream[1].gap(64 * 6 + 2);
      stream[1].frame(shape(64, 6));
      waiter = stream[1].planner.frame_count;
      quiet_all();
      wait_idle();
      check_served_after("TB-6", 0, frames[1], 1, waiter);
      check_served_after("TB-6", 1, waiter, 0, frames[2]);
    end
  endtask

  // ==========================================================================
  // Random configuration and traffic
  // ==========================================================================

  // Frames of one stripe with a new random set sent inside each frame
  function automatic void random_frames(int s, int pixels, int bank_span, bit errors);
    int width;
    int kernel;
    int lines;
    int count;
    width  = stream[s].next_width();
    kernel = stream[s].planner.shadow.commit_ok() ? stream[s].planner.shadow.kernel : stream[s].planner.active.kernel;
    count  = 0;
    while (count < pixels) begin
      bit last;
      stim_item_t   inserted[$];
      int           words[$];
      frame_shape_t frame_shape;
      int           next_width;
      int           next_kernel;
      int           base;
      lines       = bench_random.range(1, kernel + 4);
      next_kernel = bench_random.chance(50) ? 3 : 5;
      next_width  = bench_random.chance(8) ? 4 * bench_random.range(129, 256) : 4 * bench_random.range(8, 64);
      base        = (bank_span > 0) ? bench_random.range(0, bank_span) : 5 * s;
      if (bench_random.chance(70))
        config_words(words, next_width, next_kernel, stream[s].random_map(base, next_kernel, next_width),
                     stream[s].random_grid(), bench_random.range(0, 13));
      else if (bench_random.chance(50))
        coefficient_words(words, stream[s].random_grid());
      if (errors && bench_random.chance(20)) begin
        case (bench_random.range(0, 3))
          0: words.push_back(bench_random.range(7, 15) << 8);
          1: begin
            words.push_back((TYPE_SHIFT << 8) | 1);
            words.push_back(12'h030);
          end
          2: words.push_back((TYPE_CLEAR << 8));
          default: begin
            words.push_back((TYPE_WIDTH << 8) | 1);
            words.push_back(bench_random.range(0, 2047));
          end
        endcase
      end
      insert_words(inserted, at(bench_random.range(0, lines), bench_random.range(0, width - 1)), words);
      if (bench_random.chance(15))
        insert_control(inserted, at(bench_random.range(0, lines - 1), bench_random.range(1, width - 1)),
                       ITEM_STALL, bench_random.range(1, 20));
      frame_shape = shape(width, lines);

      // Count the frame at its own width, before width moves to the next set
      count += width * lines;
      last   = count >= pixels;
      frame_shape.end_flag      = last || bench_random.chance(85);
      frame_shape.line_end_mode = bench_random.chance(80) ? 0 : 2;
      if (bench_random.chance(15)) begin
        frame_shape.long_line  = bench_random.range(0, lines - 1);
        frame_shape.long_extra = bench_random.range(1, 40);
      end
      if (frame_shape.end_flag && bench_random.chance(15))
        frame_shape.trailing = bench_random.range(1, 6);
      stream[s].frame(frame_shape, inserted);
      if (bench_random.chance(20))
        stream[s].quiet();
      width  = stream[s].next_width();
      kernel = stream[s].planner.shadow.commit_ok() ? stream[s].planner.shadow.kernel : stream[s].planner.active.kernel;
    end
    stream[s].clear();
    stream[s].quiet();
  endfunction

  function automatic void random_traffic_settings(int ready_low, int gap_high);
    for (int s = 0; s < 4; s++) begin
      ready_percent[s] = bench_random.range(ready_low, 100);
      gap_percent[s]   = bench_random.range(0, gap_high);
    end
    gap_max = bench_random.range(2, 8);
  endfunction

  // Private and half-shared banks with gaps of up to 3 cycles, or random
  // maps with gaps of up to 8
  task automatic backpressure_part(bit random_maps);
    random_traffic_settings(40, 35);
    gap_max = random_maps ? 8 : 3;
    for (int s = 0; s < 4; s++)
      $display("stripe %0d: out_ready high %0d%%, input gaps %0d%% up to %0d cycles", s, ready_percent[s], gap_percent[s], gap_max);
    if (!random_maps) begin
      stream[0].configure(256, 5, whole_map(0), gauss_grid(), 8);
      stream[1].configure(640, 3, whole_map(5), edge_grid(), 4);
      stream[2].configure(128, 5, half_map(10, 1'b0), stream[2].random_grid(), 12);
      stream[3].configure(96, 3, half_map(10, 1'b1), stream[3].random_grid(), 11);
    end
    else
      for (int s = 0; s < 4; s++)
        stream[s].configure(4 * bench_random.range(8, 64), 5, stream[s].random_map(5 * s, 5, 256),
                            stream[s].random_grid(), 10);
    release_reset(2);
    for (int s = 0; s < 4; s++)
      random_frames(s, 3000, 0, 1'b0);
    wait_idle();
  endtask

  task automatic run_backpressure();
    backpressure_part(1'b0);
    final_checks();

    // Random maps, from the generators of the next seed
    assert_reset(1'b0);
    reseed(seed + 1);
    $display("backpressure random maps from cycle %0d, seed %0d", cycle, seed + 1);
    backpressure_part(1'b1);
  endtask

  task automatic run_random();
    random_traffic_settings(40, 20);
    for (int s = 0; s < 4; s++)
      stream[s].configure(4 * bench_random.range(8, 64), 3, stream[s].random_map(bench_random.range(0, 15), 3, 256),
                          stream[s].random_grid(), 9);
    release_reset(2);
    for (int s = 0; s < 4; s++)
      random_frames(s, 3000, 15, 1'b1);
    quiet_all();
    wait_idle();
    set_ready(100);
    for (int s = 0; s < 4; s++) begin
      gap_percent[s] = 0;
      random_frames(s, 1500, 15, 1'b1);
    end
    quiet_all();
    wait_idle();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // New traffic after a reset: stray pixels outside a frame, a fresh set,
  // frames, and error checks
  function automatic void after_reset_traffic(int s, int frames);
    int width;
    stream[s].settle();
    stream[s].quiet();
    stream[s].beat(stream[s].random_pixel(), 4'b0100);
    stream[s].beat(stream[s].random_pixel(), 4'b0000);
    width = 4 * bench_random.range(8, 40);
    stream[s].configure(width, bench_random.chance(50) ? 3 : 5, stream[s].random_map(5 * s, 5, width),
                        stream[s].random_grid(), 9);
    repeat (frames) stream[s].frame(shape(width, bench_random.range(3, 7)));
    stream[s].header(0, 0);
    stream[s].quiet();
  endfunction

  task automatic run_reset();
    int length;
    bit hold;

    // First reset at its minimum length, with a beat offered through it
    if (seed % 2) begin
      hold_in_reset = 1'b1;
      for (int s = 0; s < 4; s++)
        stream[s].frame(shape(1024, 5));
      release_reset(2);
      quiet_all();
      wait_idle();
    end
    else begin
      for (int s = 0; s < 4; s++)
        after_reset_traffic(s, 2);
      release_reset(5);
      wait_idle();
    end

    for (int round = 0; round < 4; round++) begin
      // Traffic that the reset interrupts
      random_traffic_settings(60, 10);
      for (int s = 0; s < 4; s++)
        random_frames(s, 1500, 0, 1'b1);

      case ((round + seed) % 4)
        0: begin
          // Mid-frame
          wait_cycles(bench_random.range(200, 900));
        end
        1: begin
          // Right after a frame start of stripe 0, with its claim in flight
          int frames;
          frames = model[0].frame_count;
          while (model[0].frame_count == frames)
            @(posedge clk);
        end
        2: begin
          // With outputs held back and a malformed packet in flight on stripe 1
          wait_cycles(bench_random.range(100, 400));
          set_ready(0);
          stream[1].items.insert(held[1] ? 1 : 0, '{ITEM_BEAT, 12'h000, CONFIG_SYNC, 0, -1});
          wait_cycles(6);
        end
        default: begin
          // Right after a configuration beat of stripe 2
          int beats;
          beats = model[2].config_count;
          while (model[2].config_count == beats && stream[2].items.size() > 0)
            @(posedge clk);
        end
      endcase

      length = (round % 2) ? 2 : bench_random.range(3, 6);
      hold   = bench_random.chance(50);
      $display("reset at cycle %0d, %0d cycles, beats %s", cycle, length, hold ? string'("held through it") : string'("withdrawn"));
      assert_reset(hold);
      set_ready(100);
      for (int s = 0; s < 4; s++) begin
        gap_percent[s] = 0;
        after_reset_traffic(s, 2);
      end
      release_reset(length);
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Run: cases of the second plan review
  // ==========================================================================

  function automatic bit stripes_idle(int first, int last);
    for (int s = first; s <= last; s++)
      if (stream[s].items.size() > 0 || held[s] || gap_left[s] > 0 || model[s].expected.size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_stripes(int first, int last);
    @(posedge clk);
    while (!stripes_idle(first, last))
      @(posedge clk);
  endtask

  // Part 1: a frame whose claim waits stalls its input and loses nothing,
  // and frames on private banks never see a bubble
  task automatic review_claim_wait();
    int           first_frame;
    int           next_frame;
    int           waiting_frame;
    frame_shape_t frame_shape;

    stream[0].configure(1024, 5, whole_map(0), gauss_grid(), 8);
    stream[1].configure(1024, 5, whole_map(0), edge_grid(), 4);
    stream[2].configure(1024, 5, whole_map(10), stream[2].random_grid(), 11);
    stream[3].configure(1024, 5, whole_map(15), gauss_grid(), 8);
    for (int s = 2; s < 4; s++) begin
      bubble_watch[s] = 1'b1;
      latency_on[s]   = 1'b1;
    end
    release_reset(2);

    // Stripe 1 claims banks 0 to 4 in line 2 of stripe 0's frame, and
    // stripe 0's next frame claims them while stripe 1 waits
    stream[0].frame(shape(1024, 8));
    first_frame = stream[0].planner.frame_count;
    stream[0].frame(shape(1024, 6));
    next_frame = stream[0].planner.frame_count;
    stream[1].gap(2 * 1024 + 300);
    stream[1].frame(shape(1024, 6));
    waiting_frame = stream[1].planner.frame_count;

    // Back to back on private banks, with a frame cut by the next frame
    // start and sets changed between frames
    stream[2].frame(shape(1024, 6));
    stream[2].frame(shape(1024, 5));
    stream[2].configure(256, 3, whole_map(10), stream[2].random_grid(), 9);
    repeat (3) stream[2].frame(shape(256, 5));
    frame_shape = shape(1024, 6);
    frame_shape.end_flag = 1'b0;
    stream[3].frame(frame_shape);
    stream[3].frame(shape(1024, 5));
    stream[3].set_width(64);
    repeat (4) stream[3].frame(shape(64, 5));
    stream[3].set_kernel(3);
    stream[3].set_width(1024);
    stream[3].frame(shape(1024, 4));

    quiet_all();
    wait_idle();
    check_served_after("review 1", 0, first_frame, 1, waiting_frame);
    check_served_after("review 1", 1, waiting_frame, 0, next_frame);
    for (int s = 2; s < 4; s++) begin
      $display("review 1: stripe %0d, %0d cycles with a beat offered watched for bubbles", s, bubble_cycles[s]);
      if (bubble_cycles[s] < 10000)
        fail($sformatf("review 1: stripe %0d watched only %0d cycles", s, bubble_cycles[s]));
      bubble_watch[s] = 1'b0;
      latency_on[s]   = 1'b0;
    end
  endtask

  // Part 2: a short line and a missing frame end never hang the port
  task automatic review_short_line();
    int           lengths[$];
    int           after_short;
    int           waiting_frame;
    frame_shape_t frame_shape;

    stream[0].configure(64, 3, half_map(0, 1'b0), stream[0].random_grid(), 9);
    stream[1].configure(64, 3, half_map(0, 1'b0), stream[1].random_grid(), 9);
    stream[2].configure(128, 5, half_map(5, 1'b0), stream[2].random_grid(), 10);
    stream[3].configure(128, 5, half_map(5, 1'b0), stream[3].random_grid(), 10);
    release_reset(2);

    // Line 0 ends with a line start at column 40, then packets and the
    // next frame behind it
    lengths = '{40, 64, 64, 64, 64, 64};
    stream[0].lines_frame(lengths, 1'b1, 1'b1);
    stream[0].header(9, 0);
    stream[0].set_coefficients(stream[0].random_grid());
    stream[0].set_shift(8);
    stream[0].frame(shape(64, 6));
    after_short = stream[0].planner.frame_count;
    stream[0].quiet();
    stream[0].clear();

    // A frame cut by the next frame start
    frame_shape = shape(64, 5);
    frame_shape.end_flag = 1'b0;
    stream[0].frame(frame_shape);
    stream[0].frame(shape(64, 6));

    // A short line in a frame that the next frame start cuts
    lengths = '{64, 64, 20, 64};
    stream[0].lines_frame(lengths, 1'b0, 1'b1);
    stream[0].set_width(96);
    stream[0].frame(shape(96, 5));
    stream[0].quiet();

    // Stripe 1 claims the same half banks during the short-line frame
    stream[1].gap(150);
    stream[1].frame(shape(64, 6));
    waiting_frame = stream[1].planner.frame_count;
    stream[1].frame(shape(64, 4));

    // Stripe 3 waits for the half banks of a frame that stripe 2 cuts
    frame_shape = shape(128, 6);
    frame_shape.end_flag = 1'b0;
    stream[2].frame(frame_shape);
    stream[2].frame(shape(128, 6));
    stream[3].gap(300);
    stream[3].frame(shape(128, 6));

    quiet_all();
    wait_idle();
    check_served_after("review 2", 1, waiting_frame, 0, after_short);
    $display("review 2: stripe 0 frames with a short line gave %0d output beats, the model %0d; none compared",
             loose_dropped[0], loose_expected[0]);
  endtask

  // Part 3: pixels of the old frame after a mid-frame reset, and a first
  // set that fails its commit
  task automatic review_reset_stray();
    map_t map;

    for (int s = 0; s < 4; s++)
      stream[s].configure(256, 5, whole_map(5 * s), stream[s].random_grid(), 9);
    release_reset(2);
    for (int s = 0; s < 4; s++)
      stream[s].frame(shape(256, 10));
    while (!model[0].frame_open || model[0].line < 4)
      @(posedge clk);
    $display("review 3: reset at cycle %0d in line %0d of stripe 0's frame", cycle, model[0].line);
    assert_reset(1'b0);

    // The source goes on with the rest of the old frame
    for (int s = 0; s < 4; s++) begin
      repeat (100) stream[s].beat(stream[s].random_pixel(), 4'b0000);
      stream[s].stray_lines(1, 256, 1'b0);
      case (s)
        0, 1: begin
          stream[s].set_width(128);
          stream[s].set_kernel(3);
          stream[s].set_coefficients(stream[s].random_grid());
          stream[s].set_shift(7);
          if (s == 0)
            stream[s].header(0, 0);
        end
        2: stream[s].set_width(30);
        default: begin
          map = half_map(15, 1'b0);
          map[1].bank = 15;
          stream[s].set_width(512);
          stream[s].set_kernel(3);
          stream[s].set_map(map);
        end
      endcase
      stream[s].stray_lines(2, 256, 1'b1);
      stream[s].beat(stream[s].random_pixel(), 4'b0100);
      stream[s].quiet();
      stream[s].frame(shape(stream[s].next_width(), 5));
      stream[s].quiet();
    end
    release_reset(2);
    wait_idle();
  endtask

  // Part 4: last reads of a frame held at a busy bank while another stripe
  // waits for its half banks, then its next frame
  task automatic review_prefetch();
    stream[0].configure(64, 5, half_map(0, 1'b0), gauss_grid(), 8);
    stream[1].configure(64, 5, half_map(0, 1'b0), stream[1].random_grid(), 10);
    stream[2].configure(512, 5, half_map(0, 1'b1), stream[2].random_grid(), 12);
    stream[3].configure(128, 3, half_map(0, 1'b1), stream[3].random_grid(), 9);
    release_reset(2);

    for (int round = 0; round < 12; round++) begin
      int width;
      int first_frame;
      int next_frame;
      int waiting_frame;
      width = 64 + 16 * (round % 4);
      while (stream[2].items.size() < 4000)
        stream[2].frame(shape(512, 8));
      if (round % 4 == 1)
        stream[3].frame(shape(128, 5));
      stream[0].set_width(width);
      stream[0].set_kernel((round % 3 == 2) ? 3 : 5);
      stream[0].frame(shape(width, 5 + round % 3));
      first_frame = stream[0].planner.frame_count;
      stream[0].frame(shape(width, 5));
      next_frame = stream[0].planner.frame_count;
      stream[1].gap(2 * width + round);
      stream[1].frame(shape(64, 5 + round % 2));
      waiting_frame = stream[1].planner.frame_count;
      wait_stripes(0, 1);
      check_served_after("review 4", 0, first_frame, 1, waiting_frame);
      check_served_after("review 4", 1, waiting_frame, 0, next_frame);
    end
    quiet_all();
    wait_idle();
  endtask

  // Part 5: map rules C3 and C5, with the previous set kept
  task automatic review_map_rules();
    map_t map;

    strict_error = 1'b1;
    stream[0].configure(256, 5, whole_map(0), stream[0].random_grid(), 9);
    stream[1].configure(32, 3, whole_map(5), stream[1].random_grid(), 8);
    stream[2].configure(64, 3, whole_map(10), stream[2].random_grid(), 9);
    stream[3].configure(128, 5, half_map(15, 1'b1), stream[3].random_grid(), 10);
    release_reset(2);
    for (int s = 0; s < 4; s++) begin
      stream[s].frame(shape(stream[s].next_width(), 5));
      stream[s].quiet();
    end

    // Width 512, kernel 3, slots 0 and 1 both on bank 0 half 0
    map = half_map(0, 1'b0);
    map[1].bank = 0;
    stream[0].set_width(512);
    stream[0].set_kernel(3);
    stream[0].set_map(map);
    stream[0].frame(shape(256, 5));
    error_then_clear(0);
    stream[0].frame(shape(256, 5));
    error_then_clear(0);
    map[1].bank = 1;
    stream[0].set_map(map);
    stream[0].frame(shape(512, 4));
    stream[0].quiet();

    // Every bank number from 20 to 31
    for (int bank = 20; bank < 32; bank++) begin
      map = whole_map(5);
      map[bank % 3].bank = bank;
      stream[1].set_map(map);
      stream[1].frame(shape(32, 4));
      error_then_clear(1);
    end
    stream[1].set_map(whole_map(5));
    stream[1].frame(shape(32, 4));
    stream[1].quiet();

    // Kernel 3 to 5 without a new map, slots 3 and 4 on the storage of
    // slots 0 to 2: equal whole slots, an equal half slot, a whole slot on
    // a half slot's bank
    map = whole_map(10);
    map[3] = map[0];
    map[4] = map[2];
    stream[2].set_map(map);
    stream[2].frame(shape(64, 4));
    stream[2].quiet();
    stream[2].set_kernel(5);
    stream[2].set_coefficients(stream[2].random_grid());
    stream[2].frame(shape(64, 6));
    error_then_clear(2);
    map = half_map(10, 1'b0);
    map[3] = map[1];
    map[4].upper = 1'b1;
    stream[2].set_kernel(3);
    stream[2].set_map(map);
    stream[2].frame(shape(64, 4));
    stream[2].quiet();
    stream[2].set_kernel(5);
    stream[2].frame(shape(64, 6));
    error_then_clear(2);
    map = half_map(10, 1'b0);
    map[4].bank = 12;
    map[4].half = 1'b0;
    stream[2].set_kernel(3);
    stream[2].set_map(map);
    stream[2].frame(shape(64, 4));
    stream[2].quiet();
    stream[2].set_kernel(5);
    stream[2].frame(shape(64, 6));
    error_then_clear(2);
    stream[2].set_map(whole_map(10));
    stream[2].frame(shape(64, 6));
    stream[2].quiet();

    // A whole slot and a half slot on one bank
    map = half_map(15, 1'b1);
    map[2].bank = 15;
    map[2].half = 1'b0;
    stream[3].set_map(map);
    stream[3].frame(shape(128, 6));
    error_then_clear(3);
    stream[3].set_map(half_map(15, 1'b0));
    stream[3].frame(shape(128, 6));
    stream[3].quiet();

    quiet_all();
    wait_idle();
    strict_error = 1'b0;
  endtask

  // Part 6: the fixed latency returns as soon as in_ready rises after an
  // output stall that filled the output FIFO
  task automatic review_stall_latency();
    stim_item_t inserted[$];
    int         lengths[4] = '{24, 32, 48, 64};

    recovery_rule = 1'b1;
    for (int s = 0; s < 4; s++) begin
      latency_on[s] = 1'b1;
      stream[s].configure(1024, 5, whole_map(5 * s), stream[s].random_grid(), 12);
    end
    release_reset(2);
    for (int s = 0; s < 4; s++) begin
      inserted.delete();
      insert_control(inserted, at(5, 200 + 150 * s), ITEM_STALL, lengths[s]);
      stream[s].frame(shape(1024, 7), inserted);
      // A stall whose drain crosses the line end
      inserted.delete();
      insert_control(inserted, at(4, 990), ITEM_STALL, 40);
      stream[s].frame(shape(1024, 5), inserted);
    end
    wait_idle();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < stall_first[s].size(); i++)
        $display("review 6: stripe %0d stall %0d cycles from cycle %0d, in_ready high again at cycle %0d",
                 s, stall_last[s][i] - stall_first[s][i] + 1, stall_first[s][i], stall_recover[s][i]);
      $display("review 6: stripe %0d, %0d windows exempt, %0d windows accepted after in_ready rose held to %0d cycles",
               s, recovery_exempt[s], recovered_checked[s], LATENCY);
      if (recovered_checked[s] == 0)
        fail($sformatf("review 6: stripe %0d has no window after a stall", s));
      latency_on[s] = 1'b0;
    end
    recovery_rule = 1'b0;
  endtask

  // Part 7: one stripe on both halves of one bank, alone on its banks, so
  // that two of its row streams or a row and its write meet at that bank in
  // every line. The latency must stay 12 and no bubble may appear.
  task automatic review_half_pairs();
    for (int s = 0; s < 4; s++) begin
      bubble_watch[s]  = 1'b1;
      bubble_cycles[s] = 0;
      latency_on[s]    = 1'b1;
      stream[s].configure(128, 5, whole_map(5 * s), stream[s].random_grid(), 10);
    end
    release_reset(2);
    for (int round = 0; round < 20; round++)
      for (int s = 0; s < 4; s++) begin
        map_t map;
        int   shared;
        int   distance;
        int   partner;
        int   bank;
        shared   = round % 5;
        distance = 1 + (round / 5 + s) % 4;
        partner  = (shared + distance) % 5;
        map  = whole_map(5 * s);
        bank = 0;
        for (int n = 0; n < 5; n++)
          if (n != shared && n != partner) begin
            if (bank == shared)
              bank++;
            map[n].bank = 5 * s + bank;
            bank++;
          end
        map[shared].bank   = 5 * s + shared;
        map[shared].half   = 1'b1;
        map[shared].upper  = 1'b0;
        map[partner].bank  = 5 * s + shared;
        map[partner].half  = 1'b1;
        map[partner].upper = 1'b1;
        stream[s].set_map(map);
        stream[s].frame(shape(128, 7));
      end
    quiet_all();
    wait_idle();
    for (int s = 0; s < 4; s++) begin
      $display("review 7: stripe %0d, %0d cycles with a beat offered watched for bubbles", s, bubble_cycles[s]);
      bubble_watch[s] = 1'b0;
      latency_on[s]   = 1'b0;
    end
  endtask

  // Part 8: a frame cut 4 to 7 pixels into line 5, so that its last write
  // is word 0 of slot 0, while stripe 2 waits for its half banks and writes
  // that word first. Stripe 1 reads the other halves of the same banks with
  // rows 1 and 2, which take the cut frame's write parity.
  task automatic review_late_write();
    int lengths[$];
    int cut_frame;
    int waiting_frame;

    stream[0].configure(64, 5, half_map(0, 1'b0), gauss_grid(), 8);
    stream[1].configure(128, 5, half_map(0, 1'b1), stream[1].random_grid(), 10);
    stream[2].configure(64, 5, half_map(0, 1'b0), edge_grid(), 4);
    release_reset(2);

    for (int round = 0; round < 24; round++) begin
      int cut;
      cut = 4 + round % 4;
      while (stream[1].items.size() < 1500) begin
        stream[1].gap(bench_random.range(0, 7));
        stream[1].frame(shape(128, 8));
      end

      // Stripe 0 moves to banks 10 to 14 for the frame that cuts
      stream[0].gap((round / 4) % 3);
      lengths = '{64, 64};
      stream[0].lines_frame(lengths, 1'b0, 1'b0);
      cut_frame = stream[0].planner.frame_count;
      stream[0].set_map(half_map(10, 1'b0));
      stream[0].stray_lines(3, 64, 1'b0);
      stream[0].beat(stream[0].random_pixel(), 4'b0100);
      repeat (cut - 1)
        stream[0].beat(stream[0].random_pixel(), 4'b0000);
      // One or two frames there, so that the cut frame takes both tags
      repeat (1 + round % 2)
        stream[0].frame(shape(64, 5));
      stream[0].set_map(half_map(0, 1'b0));

      // Stripe 2 claims during that frame and writes word 0 of slot 0 first
      stream[2].gap(120 + 7 * (round % 5));
      stream[2].frame(shape(64, 6));
      waiting_frame = stream[2].planner.frame_count;

      wait_stripes(0, 0);
      wait_stripes(2, 2);
      check_served_after("review 8", 0, cut_frame, 2, waiting_frame);
    end
    quiet_all();
    wait_idle();
  endtask

  // Part 9: stripes 0 and 2 send the same frames from the same cycle on
  // mirrored maps, with one slot on the two halves of bank 3 or 15. In the
  // line that writes that slot, the write and row 3 or 4 of both stripes ask
  // the bank in the same odd cycles, twice what the parity carries. Round
  // robin lets neither write lead the other by more than one grant, that is
  // one word of four pixels and one slot of two cycles, so the two frames
  // must begin and end their output within TURN_SKEW cycles of each other.
  task automatic review_grant_turns();
    int widths[3] = '{32, 64, 128};
    int private_banks[2][4] = '{'{0, 1, 2, 4}, '{10, 11, 12, 13}};

    for (int i = 0; i < 2; i++)
      stream[2 * i].configure(32, 5, whole_map(10 * i), stream[2 * i].random_grid(), 10);
    release_reset(2);

    for (int round = 0; round < 12; round++) begin
      int     target;
      int     slot;
      int     width;
      int     lines;
      int     frame_of [2];
      longint started  [2];
      int     refused  [2];
      int     first_skew;
      int     last_skew;

      target = (round % 2 == 0) ? 3 : 15;
      slot   = (round / 2) % 2;
      width  = widths[(round / 4) % 3];
      lines  = 5 + round % 3;

      for (int i = 0; i < 2; i++) begin
        map_t map;
        int   bank;
        bank = 0;
        for (int n = 0; n < 5; n++) begin
          map[n].half  = 1'b0;
          map[n].upper = 1'b0;
          if (n == slot) begin
            map[n].bank  = target;
            map[n].half  = 1'b1;
            map[n].upper = 1'(i) ^ 1'(round / 4 == 1);
          end
          else begin
            map[n].bank = private_banks[i][bank];
            bank++;
          end
        end
        stream[2 * i].set_width(width);
        stream[2 * i].set_map(map);
      end
      wait_stripes(0, 3);

      // Both frames are queued in one cycle, so both frame starts are offered together
      for (int i = 0; i < 2; i++) begin
        refused[i] = refused_cycles[2 * i];
        stream[2 * i].frame(shape(width, lines));
        frame_of[i] = stream[2 * i].planner.frame_count;
        started[i]  = -1;
      end
      while (started[0] < 0 || started[1] < 0) begin
        @(posedge clk);
        for (int i = 0; i < 2; i++)
          if (started[i] < 0 && model[2 * i].frame_count >= frame_of[i])
            started[i] = cycle;
      end
      wait_stripes(0, 3);

      for (int i = 0; i < 2; i++)
        refused[i] = refused_cycles[2 * i] - refused[i];
      if (started[0] != started[1]) begin
        fail($sformatf("review 9 round %0d: frame starts accepted in cycles %0d and %0d", round, started[0], started[1]));
        continue;
      end
      if (!last_output_of[0].exists(frame_of[0]) || !last_output_of[2].exists(frame_of[1])) begin
        fail($sformatf("review 9 round %0d: frames without output", round));
        continue;
      end
      first_skew = int'(first_output[2][frame_of[1]] - first_output[0][frame_of[0]]);
      last_skew  = int'(last_output_of[2][frame_of[1]] - last_output_of[0][frame_of[0]]);
      $display("review 9 round %0d: bank %0d slot %0d width %0d, beats refused %0d and %0d, output from %0d and %0d to %0d and %0d",
               round, target, slot, width, refused[0], refused[1],
               first_output[0][frame_of[0]] - started[0], first_output[2][frame_of[1]] - started[0],
               last_output_of[0][frame_of[0]] - started[0], last_output_of[2][frame_of[1]] - started[0]);
      if (refused[0] + refused[1] == 0)
        fail($sformatf("review 9 round %0d: neither stripe was held at bank %0d", round, target));
      if (first_skew > TURN_SKEW || first_skew < -TURN_SKEW || last_skew > TURN_SKEW || last_skew < -TURN_SKEW)
        fail($sformatf("review 9 round %0d: stripe 2 output began %0d and ended %0d cycles after stripe 0 at bank %0d, more than %0d apart",
                       round, first_skew, last_skew, target, TURN_SKEW));
    end
    quiet_all();
    wait_idle();
  endtask

  // Part 10: a frame that ends with its four words still queued. Stripe
  // 0's one-line frame waits for stripe 2's half banks and is granted with a
  // full write queue, and stripe 3's rows on the other half of bank 0 take
  // every other odd cycle there, so the words drain at one per four cycles.
  // The release must wait for them. The frame after next reuses the tag, so
  // a word granted after its start would count as its own, and a word still
  // queued would wait for its claim on stripe 3's half banks and then land
  // in stripe 2's frame.
  task automatic review_queued_write();
    map_t shared_map;
    map_t later_map;
    map_t reader_map;

    // Stripe 0 moves between banks 0 to 4 and banks 10 to 12, 15 and 16
    shared_map = half_map(0, 1'b0);
    later_map  = half_map(10, 1'b0);
    later_map[3].bank = 15;
    later_map[4].bank = 16;

    // Stripe 3 reads the upper half of bank 0 in two lines of three
    reader_map = half_map(15, 1'b0);
    reader_map[0].bank  = 0;
    reader_map[0].upper = 1'b1;
    reader_map[1].bank  = 15;
    reader_map[2].bank  = 16;

    stream[0].configure(32, 3, later_map, gauss_grid(), 8);
    stream[2].configure(64, 5, shared_map, edge_grid(), 4);
    stream[3].configure(32, 3, reader_map, stream[3].random_grid(), 9);
    release_reset(2);

    // The first frame after a reset takes tag 1, so that each queued frame below takes tag 0
    stream[0].beat(stream[0].random_pixel(), 4'b0111);
    stream[0].set_kernel(5);
    stream[0].set_map(shared_map);
    wait_stripes(0, 0);

    for (int round = 0; round < 16; round++) begin
      stream[2].frame(shape(64, 5));
      stream[2].frame(shape(64, 12));
      stream[3].frame(shape(32, 20 + round % 12));

      // Queued frame, claimed during stripe 2's first frame
      stream[0].gap(100 + 3 * (round % 7));
      stream[0].beat(stream[0].random_pixel(), 4'b0101);
      stream[0].set_kernel(3);
      stream[0].set_map(later_map);
      repeat (14)
        stream[0].beat(stream[0].random_pixel(), 4'b0000);
      stream[0].beat(stream[0].random_pixel(), 4'b1010);

      // Kernel 3 claims banks 10 to 12 alone, so the one-pixel frame is
      // granted at once. The next frame also claims banks 15 and 16.
      stream[0].beat(stream[0].random_pixel(), 4'b0111);
      stream[0].set_kernel(5);
      stream[0].frame(shape(32, 5));
      stream[0].set_kernel(3);
      stream[0].beat(stream[0].random_pixel(), 4'b0111);
      stream[0].set_kernel(5);
      stream[0].set_map(shared_map);

      wait_stripes(0, 3);
    end
    quiet_all();
    wait_idle();
  endtask

  // Part 11: part 9 on stripes 1 and 3, whose writes and rows 3 and 4 take
  // the even cycles, with one slot on the two halves of bank 2. In the
  // rounds with slot 0, the writes and rows 4 of both stripes ask the bank's
  // even-cycle arbiter together, row 4 of stripe 3 as its last requester.
  task automatic review_bank_turns();
    int widths[3] = '{32, 64, 128};
    int private_banks[2][4] = '{'{5, 6, 7, 8}, '{15, 16, 17, 18}};

    for (int i = 0; i < 2; i++)
      stream[2 * i + 1].configure(32, 5, whole_map(10 * i + 5), stream[2 * i + 1].random_grid(), 10);
    release_reset(2);

    for (int round = 0; round < 6; round++) begin
      int     slot;
      int     width;
      int     lines;
      int     frame_of [2];
      longint started  [2];
      int     refused  [2];
      int     first_skew;
      int     last_skew;

      slot  = round % 2;
      width = widths[round / 2];
      lines = 5 + round % 3;

      for (int i = 0; i < 2; i++) begin
        map_t map;
        int   bank;
        bank = 0;
        for (int n = 0; n < 5; n++) begin
          map[n].half  = 1'b0;
          map[n].upper = 1'b0;
          if (n == slot) begin
            map[n].bank  = 2;
            map[n].half  = 1'b1;
            map[n].upper = 1'(i);
          end
          else begin
            map[n].bank = private_banks[i][bank];
            bank++;
          end
        end
        stream[2 * i + 1].set_width(width);
        stream[2 * i + 1].set_map(map);
      end
      wait_stripes(0, 3);

      for (int i = 0; i < 2; i++) begin
        refused[i] = refused_cycles[2 * i + 1];
        stream[2 * i + 1].frame(shape(width, lines));
        frame_of[i] = stream[2 * i + 1].planner.frame_count;
        started[i]  = -1;
      end
      while (started[0] < 0 || started[1] < 0) begin
        @(posedge clk);
        for (int i = 0; i < 2; i++)
          if (started[i] < 0 && model[2 * i + 1].frame_count >= frame_of[i])
            started[i] = cycle;
      end
      wait_stripes(0, 3);

      for (int i = 0; i < 2; i++)
        refused[i] = refused_cycles[2 * i + 1] - refused[i];
      if (started[0] != started[1]) begin
        fail($sformatf("review 11 round %0d: frame starts accepted in cycles %0d and %0d", round, started[0], started[1]));
        continue;
      end
      if (!last_output_of[1].exists(frame_of[0]) || !last_output_of[3].exists(frame_of[1])) begin
        fail($sformatf("review 11 round %0d: frames without output", round));
        continue;
      end
      first_skew = int'(first_output[3][frame_of[1]] - first_output[1][frame_of[0]]);
      last_skew  = int'(last_output_of[3][frame_of[1]] - last_output_of[1][frame_of[0]]);
      $display("review 11 round %0d: slot %0d width %0d, beats refused %0d and %0d, output from %0d and %0d to %0d and %0d",
               round, slot, width, refused[0], refused[1],
               first_output[1][frame_of[0]] - started[0], first_output[3][frame_of[1]] - started[0],
               last_output_of[1][frame_of[0]] - started[0], last_output_of[3][frame_of[1]] - started[0]);
      if (refused[0] + refused[1] == 0)
        fail($sformatf("review 11 round %0d: neither stripe was held at bank 2", round));
      if (first_skew > TURN_SKEW || first_skew < -TURN_SKEW || last_skew > TURN_SKEW || last_skew < -TURN_SKEW)
        fail($sformatf("review 11 round %0d: stripe 3 output began %0d and ended %0d cycles after stripe 1, more than %0d apart",
                       round, first_skew, last_skew, TURN_SKEW));
    end

    quiet_all();
    wait_idle();
  endtask

  // Part 12: part 11's pair with runs of one-line frames before a full
  // frame, slot 0 on the two halves of bank 2. Each one-line frame writes
  // slot 0 and its row 4 may read that line behind the write, so the writes
  // and rows 4 of both stripes meet at the bank in every frame. A frame
  // keeps its half banks until all of its accesses are granted, and a third
  // frame start waits for that release, so a held row holds its stripe's
  // input. The full frames must deliver within TURN_SKEW cycles.
  task automatic review_line_turns();
    int widths[3] = '{32, 64, 128};
    int private_banks[2][4] = '{'{5, 6, 7, 8}, '{15, 16, 17, 18}};

    for (int i = 0; i < 2; i++) begin
      map_t map;
      int   bank;
      bank = 0;
      for (int n = 0; n < 5; n++) begin
        map[n].half  = 1'b0;
        map[n].upper = 1'b0;
        if (n == 0) begin
          map[n].bank  = 2;
          map[n].half  = 1'b1;
          map[n].upper = 1'(i);
        end
        else begin
          map[n].bank = private_banks[i][bank];
          bank++;
        end
      end
      stream[2 * i + 1].configure(32, 5, map, stream[2 * i + 1].random_grid(), 10);
    end
    release_reset(2);

    for (int round = 0; round < 6; round++) begin
      int     width;
      int     count;
      int     lines;
      int     first_of [2];
      int     frame_of [2];
      longint started  [2];
      int     refused  [2];
      int     first_skew;
      int     last_skew;

      width = widths[round / 2];
      count = (round % 2 == 0) ? 4 : 12;
      lines = 5 + round % 3;

      for (int i = 0; i < 2; i++)
        stream[2 * i + 1].set_width(width);
      wait_stripes(0, 3);

      for (int i = 0; i < 2; i++) begin
        refused[i]  = refused_cycles[2 * i + 1];
        first_of[i] = stream[2 * i + 1].planner.frame_count + 1;
        repeat (count)
          stream[2 * i + 1].frame(shape(width, 1));
        stream[2 * i + 1].frame(shape(width, lines));
        frame_of[i] = stream[2 * i + 1].planner.frame_count;
        started[i]  = -1;
      end
      while (started[0] < 0 || started[1] < 0) begin
        @(posedge clk);
        for (int i = 0; i < 2; i++)
          if (started[i] < 0 && model[2 * i + 1].frame_count >= first_of[i])
            started[i] = cycle;
      end
      wait_stripes(0, 3);

      for (int i = 0; i < 2; i++)
        refused[i] = refused_cycles[2 * i + 1] - refused[i];
      if (started[0] != started[1]) begin
        fail($sformatf("review 12 round %0d: frame starts accepted in cycles %0d and %0d", round, started[0], started[1]));
        continue;
      end
      if (!last_output_of[1].exists(frame_of[0]) || !last_output_of[3].exists(frame_of[1])) begin
        fail($sformatf("review 12 round %0d: frames without output", round));
        continue;
      end
      first_skew = int'(first_output[3][frame_of[1]] - first_output[1][frame_of[0]]);
      last_skew  = int'(last_output_of[3][frame_of[1]] - last_output_of[1][frame_of[0]]);
      $display("review 12 round %0d: width %0d, %0d one-line frames, beats refused %0d and %0d, output from %0d and %0d to %0d and %0d",
               round, width, count, refused[0], refused[1],
               first_output[1][frame_of[0]] - started[0], first_output[3][frame_of[1]] - started[0],
               last_output_of[1][frame_of[0]] - started[0], last_output_of[3][frame_of[1]] - started[0]);
      if (refused[0] + refused[1] == 0)
        fail($sformatf("review 12 round %0d: neither stripe was held at bank 2", round));
      if (first_skew > TURN_SKEW || first_skew < -TURN_SKEW || last_skew > TURN_SKEW || last_skew < -TURN_SKEW)
        fail($sformatf("review 12 round %0d: stripe 3 output began %0d and ended %0d cycles after stripe 1, more than %0d apart",
                       round, first_skew, last_skew, TURN_SKEW));
    end

    quiet_all();
    wait_idle();
  endtask

  task automatic run_review();
    int parts[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    int part     = 0;
    bit started  = 1'b0;
    void'($value$plusargs("part=%d", part));
    if (part != 0 && !(part inside {parts})) begin
      release_reset(2);
      fail($sformatf("unknown review part %0d", part));
    end
    foreach (parts[i])
      if (part == 0 || part == parts[i]) begin
        if (started) begin
          quiet_all();
          wait_idle();
          assert_reset(1'b0);
        end
        started = 1'b1;
        $display("review part %0d from cycle %0d", parts[i], cycle);
        case (parts[i])
          1: review_claim_wait();
          2: review_short_line();
          3: review_reset_stray();
          4: review_prefetch();
          5: review_map_rules();
          6: review_stall_latency();
          7: review_half_pairs();
          8: review_late_write();
          9: review_grant_turns();
          10: review_queued_write();
          11: review_bank_turns();
          default: review_line_turns();
        endcase
      end
  endtask

  // Every output must have arrived and none may follow
  task automatic final_checks();
    set_ready(100);
    for (int s = 0; s < 4; s++)
      gap_percent[s] = 0;
    quiet_all();
    wait_idle();
    wait_cycles(64);
    for (int s = 0; s < 4; s++)
      if (config_error[s] !== model[s].error)
        fail($sformatf("stripe %0d: config_error %b at the end, expected %b", s, config_error[s], model[s].error));
  endtask

  function automatic void reseed(int value);
    bench_random = new(value);
    for (int s = 0; s < 4; s++)
      stream[s].random = new(value * 8 + s + 1);
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench_random = new(seed);
    for (int s = 0; s < 4; s++) begin
      model[s]  = new(s);
      stream[s] = new(s, seed);
    end
    $display("test %s, seed %0d, clock period %.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    #1;
    rst_n = 1'b0;

    case (test_name)
      "workload":       run_workload();
      "latency":        run_latency();
      "stall":          run_stall();
      "config_packets": run_config_packets();
      "config_commit":  run_config_commit();
      "overlap":        run_overlap();
      "backpressure":   run_backpressure();
      "random":         run_random();
      "reset":          run_reset();
      "review":         run_review();
      default: begin
        release_reset(2);
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    final_checks();
    end_run();
  end

endmodule
