--- a/tb/lbp_tb.sv
+++ b/tb/lbp_tb.sv
@@ -168,6 +168,12 @@
   int     loose_dropped    [4] = '{0, 0, 0, 0};
   int     loose_expected   [4] = '{0, 0, 0, 0};
 
+  // Short line run: beats that the port must take in the cycle offered
+  bit     take_watch       [4] = '{0, 0, 0, 0};
+  int     take_offered     [4] = '{0, 0, 0, 0};
+  int     take_refused     [4] = '{0, 0, 0, 0};
+  string  take_label       = "";
+
   initial
     for (int s = 0; s < 4; s++)
       for (int i = 0; i < 16; i++)
@@ -352,6 +358,16 @@
                        s, model[s].line, model[s].column, model[s].frame_count));
     end
 
+    if (take_watch[s] && offer) begin
+      take_offered[s]++;
+      if (!in_ready[s]) begin
+        if (take_refused[s] == 0)
+          fail($sformatf("%s: stripe %0d in_ready low with a beat offered (model frame %0d line %0d column %0d)",
+                         take_label, s, model[s].frame_count, model[s].line, model[s].column));
+        take_refused[s]++;
+      end
+    end
+
     if (offer && in_ready[s]) begin
       stim_item_t item;
       item = stream[s].items.pop_front();
@@ -982,6 +998,7 @@
 
 `include "lbp_rounding_cases.sv"
 `include "lbp_marker_cases.sv"
+`include "lbp_short_line_cases.sv"
 
   // ==========================================================================
   // Run: commit rules and framing
@@ -1322,6 +1339,12 @@
     wait_idle();
 
     protocol_cases();
+
+    // Short line run, from a reset
+    final_checks();
+    assert_reset(1'b0);
+    $display("overlap short line part from cycle %0d", cycle);
+    run_short_line();
   endtask
 
   // ==========================================================================
@@ -2525,6 +2548,7 @@
       "config_packets": run_config_packets();
       "rounding":       run_rounding();
       "markers":        run_markers();
+      "short_line":     run_short_line();
       "config_commit":  run_config_commit();
       "overlap":        run_overlap();
       "backpressure":   run_backpressure();
--- /dev/null
+++ b/tb/lbp_short_line_cases.sv
@@ -0,0 +1,152 @@
+// ============================================================================
+// lbp_short_line_cases.sv  Short line as line K-2 of a frame
+// ============================================================================
+
+  // This file is included into lbp_tb, whose streams, model and checks it
+  // uses. It needs the tb folder on the include path.
+
+  // ==========================================================================
+  // Run: a short line as line K-2, with a second stripe waiting
+  // ==========================================================================
+
+  localparam int SHORT_LINE_WIDTH   = 64;
+  localparam int SHORT_LINE_LONGEST = 12;
+  localparam int SHORT_LINE_GAP     = 500;
+
+  int short_line_cases  = 0;
+  int short_line_held   = 0;
+  int short_line_failed = 0;
+
+  // Stripe 0 sends frame A with line K-2 of the given length, a clear packet
+  // and frame B, on the lower halves of banks 0 to 4. The second stripe
+  // claims the same half banks while frame A runs, so frame A's release
+  // lets it go, and frame B then waits for its frame.
+  task automatic short_line_case(int kernel, int length, int index);
+    int     lengths[$];
+    int     second;
+    int     source_gap;
+    int     claim_offset;
+    int     frame_a;
+    int     frame_b;
+    int     frame_second;
+    int     checked_a;
+    int     checked_second;
+    int     dropped_a;
+    int     failures_before;
+    int     limit;
+    longint start;
+    longint a_end;
+    longint b_start;
+    string  unit;
+
+    second       = 1 + index % 3;
+    source_gap   = (index % 2) ? SHORT_LINE_GAP : 0;
+    claim_offset = 8 * (length % 7) - 8;
+    frame_a      = model[0].frame_count + 1;
+    frame_b      = frame_a + 1;
+    frame_second = model[second].frame_count + 1;
+    unit         = "pixels";
+    if (length == 1)
+      unit = "pixel";
+    take_label   = $sformatf("short line, kernel %0d, line %0d of %0d %s", kernel, kernel - 2, length, unit);
+    failures_before = failures;
+
+    // Both configurations take 38 beats, so the second stripe's frame start
+    // is offered claim_offset cycles after the short line's first pixel
+    stream[0].configure(SHORT_LINE_WIDTH, kernel, half_map(0, 1'b0), stream[0].random_grid(), stream[0].random.range(6, 10));
+    for (int y = 0; y < kernel + 2; y++)
+      lengths.push_back((y == kernel - 2) ? length : SHORT_LINE_WIDTH);
+    stream[0].lines_frame(lengths, 1'b1, 1'b1);
+    stream[0].clear();
+    stream[0].gap(source_gap);
+    stream[0].frame(shape(SHORT_LINE_WIDTH, kernel + 1));
+
+    stream[second].configure(SHORT_LINE_WIDTH, kernel, half_map(0, 1'b0), stream[second].random_grid(),
+                             stream[second].random.range(6, 10));
+    stream[second].gap((kernel - 2) * SHORT_LINE_WIDTH + claim_offset);
+    stream[second].frame(shape(SHORT_LINE_WIDTH, kernel + 1));
+
+    // Bound of a case: both stripes' beats one after the other, the gap,
+    // and two lines per kernel row of margin
+    limit = stream[0].items.size() + stream[second].items.size() + source_gap + 2 * SHORT_LINE_WIDTH * kernel;
+
+    checked_a       = outputs_checked[0];
+    checked_second  = outputs_checked[second];
+    dropped_a       = loose_dropped[0];
+    take_offered[0] = 0;
+    take_refused[0] = 0;
+    take_watch[0]   = 1'b1;
+    start   = cycle;
+    a_end   = -1;
+    b_start = -1;
+    short_line_cases++;
+
+    // From the first beat to frame B's frame start every beat offered to
+    // stripe 0 must be taken in its cycle
+    while (!stripes_idle(0, 3)) begin
+      @(posedge clk);
+      if (a_end < 0 && model[0].frame_count == frame_a && !model[0].frame_open)
+        a_end = cycle;
+      if (take_watch[0] && model[0].frame_count >= frame_b) begin
+        take_watch[0] = 1'b0;
+        b_start       = cycle;
+      end
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: port held, the case has not ended %0d cycles after its first beat (stripe 0: %0d items left, frame %0d line %0d column %0d, in_ready %b; stripe %0d: %0d items left, %0d outputs due, in_ready %b)",
+                       take_label, limit, stream[0].items.size(), model[0].frame_count, model[0].line,
+                       model[0].column, in_ready[0], second, stream[second].items.size(),
+                       model[second].expected.size(), in_ready[second]));
+        $display("short line: reset after the held case, then the next case");
+        take_watch[0] = 1'b0;
+        short_line_held++;
+        short_line_failed++;
+        assert_reset(1'b0);
+        release_reset(2);
+        wait_cycles(4);
+        return;
+      end
+    end
+
+    if (take_refused[0] > 0)
+      fail($sformatf("%s: stripe 0 refused %0d of %0d beats offered before frame B's frame start",
+                     take_label, take_refused[0], take_offered[0]));
+
+    // Frame B and the second stripe's frame are compared beat by beat; here
+    // every window must have arrived, in the order of the claims
+    if (outputs_checked[0] - checked_a != 2 * (SHORT_LINE_WIDTH - kernel + 1))
+      fail($sformatf("%s: frame B gave %0d compared outputs, expected %0d", take_label,
+                     outputs_checked[0] - checked_a, 2 * (SHORT_LINE_WIDTH - kernel + 1)));
+    if (outputs_checked[second] - checked_second != 2 * (SHORT_LINE_WIDTH - kernel + 1))
+      fail($sformatf("%s: stripe %0d's frame gave %0d compared outputs, expected %0d", take_label, second,
+                     outputs_checked[second] - checked_second, 2 * (SHORT_LINE_WIDTH - kernel + 1)));
+    check_served_after(take_label, second, frame_second, 0, frame_b);
+
+    // With a gap before frame B, only a release at frame A's end lets the
+    // second stripe deliver before frame B starts
+    if (source_gap > 0 && first_output[second].exists(frame_second) &&
+        first_output[second][frame_second] >= b_start)
+      fail($sformatf("%s: stripe %0d began its output at cycle %0d, not before frame B's frame start at cycle %0d (frame A ended at cycle %0d)",
+                     take_label, second, first_output[second][frame_second], b_start, a_end));
+
+    if (failures != failures_before)
+      short_line_failed++;
+    $display("%s: stripe %0d's frame start offered %0d cycles after the short line's first pixel, frame A ended at cycle %0d with %0d output beats not compared, frame B started at cycle %0d after a gap of %0d, %0d beats taken in the cycle offered, %0d refused, %0d cycles of at most %0d",
+             take_label, second, claim_offset, a_end, loose_dropped[0] - dropped_a, b_start, source_gap,
+             take_offered[0] - take_refused[0], take_refused[0], cycle - start, limit);
+  endtask
+
+  task automatic run_short_line();
+    int index;
+    release_reset(2);
+    wait_cycles(4);
+    index = 0;
+    for (int kernel = 3; kernel <= 5; kernel += 2)
+      for (int length = 1; length <= SHORT_LINE_LONGEST; length++) begin
+        short_line_case(kernel, length, index);
+        index++;
+      end
+    $display("short line: %0d cases, %0d failed, %0d with the port held", short_line_cases, short_line_failed,
+             short_line_held);
+    if (short_line_cases != 2 * SHORT_LINE_LONGEST)
+      fail($sformatf("short line: %0d cases run, expected %0d", short_line_cases, 2 * SHORT_LINE_LONGEST));
+  endtask
