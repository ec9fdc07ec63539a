--- a/tb/lbp_tb.sv
+++ b/tb/lbp_tb.sv
@@ -954,6 +954,7 @@
   task automatic run_config_packets();
     check_latency = 1'b1;
     strict_error  = 1'b1;
+    rounding_cases();
     for (int s = 0; s < 4; s++)
       stream[s].configure(32, (s % 2) ? 3 : 5, whole_map(5 * s), stream[s].random_grid(), 9);
     release_reset(2);
@@ -978,6 +979,8 @@
     wait_idle();
   endtask
 
+`include "lbp_rounding_cases.sv"
+
   // ==========================================================================
   // Run: commit rules and framing
   // ==========================================================================
@@ -2332,6 +2335,7 @@
       "latency":        run_latency();
       "stall":          run_stall();
       "config_packets": run_config_packets();
+      "rounding":       run_rounding();
       "config_commit":  run_config_commit();
       "overlap":        run_overlap();
       "backpressure":   run_backpressure();
--- /dev/null
+++ b/tb/lbp_rounding_cases.sv
@@ -0,0 +1,293 @@
+// ============================================================================
+// lbp_rounding_cases.sv  Rounding cases of the output shift
+// ============================================================================
+
+  // This file is included into lbp_tb, whose streams, model and checks it
+  // uses. It needs the tb folder on the include path.
+
+  // ==========================================================================
+  // Run: rounding of the output shift
+  // ==========================================================================
+
+  typedef struct {
+    int     shift;
+    longint acc;
+    int     release_14;
+    int     release_15;
+  } rounding_row_t;
+
+  localparam int     ROUNDING_WIDTH = 32;
+  localparam longint ROUNDING_MIN   = -128 * 4095;
+  localparam longint ROUNDING_MAX   = 64 * 4095 + 63;
+
+  rounding_row_t rounding_table [7] = '{
+    '{1,  5,     3,    2},
+    '{1,  7,     4,    4},
+    '{2,  10,    3,    2},
+    '{2,  6,     2,    2},
+    '{1,  8191,  4095, 4095},
+    '{15, 16384, 1,    0},
+    '{15, 81920, 3,    2}
+  };
+
+  int     rounding_expected [4][int];
+  int     rounding_row      [4][int];
+  int     rounding_model    [7];
+  int     rounding_seen     [4] = '{0, 0, 0, 0};
+  int     rounding_checked  [4] = '{0, 0, 0, 0};
+
+  // Reference rule, written apart from the model's
+  function automatic longint round_even(longint acc, int shift);
+    longint step;
+    longint quotient;
+    longint twice_rest;
+    step     = longint'(1) << shift;
+    quotient = acc / step;
+    if (quotient * step > acc)
+      quotient--;
+    twice_rest = 2 * (acc - quotient * step);
+    if (twice_rest > step || (twice_rest == step && quotient % 2 != 0))
+      quotient++;
+    return quotient;
+  endfunction
+
+  function automatic int clamp_pixel(longint value);
+    if (value < 0)
+      return 0;
+    if (value > 4095)
+      return 4095;
+    return int'(value);
+  endfunction
+
+  function automatic int round_half_up(longint acc, int shift);
+    if (shift == 0)
+      return clamp_pixel(acc);
+    return clamp_pixel((acc + (longint'(1) << (shift - 1))) >>> shift);
+  endfunction
+
+  function automatic void rounding_add(ref longint accs[$], input longint acc);
+    if (acc < ROUNDING_MIN || acc > ROUNDING_MAX)
+      return;
+    foreach (accs[i])
+      if (accs[i] == acc)
+        return;
+    accs.push_back(acc);
+  endfunction
+
+  // Ties of both parities at zero, below zero, at the clamp and as high as
+  // the taps reach, with their neighbours
+  function automatic void rounding_accs(ref longint accs[$], input int shift);
+    longint half;
+    longint top;
+    if (shift == 0) begin
+      longint values[13] = '{0, 1, 2, 3, 2047, 4094, 4095, 4096, 8191, ROUNDING_MAX, -1, -128, ROUNDING_MIN};
+      foreach (values[i])
+        rounding_add(accs, values[i]);
+    end
+    else begin
+      half = longint'(1) << (shift - 1);
+      for (int q = -3; q <= 3; q++)
+        rounding_add(accs, (2 * q + 1) * half);
+      for (int q = 4093; q <= 4096; q++)
+        rounding_add(accs, (2 * q + 1) * half);
+      top = (ROUNDING_MAX / half - 1) / 2;
+      if (top < 4093) begin
+        rounding_add(accs, (2 * top + 1) * half);
+        rounding_add(accs, (2 * top - 1) * half);
+      end
+      rounding_add(accs, -(2 * top + 1) * half);
+      rounding_add(accs, 3 * half - 1);
+      rounding_add(accs, 3 * half + 1);
+      rounding_add(accs, 5 * half - 1);
+      rounding_add(accs, 5 * half + 1);
+      rounding_add(accs, 8189 * half - 1);
+      rounding_add(accs, 8189 * half + 1);
+      rounding_add(accs, 2 * half);
+      rounding_add(accs, 6 * half);
+    end
+    foreach (rounding_table[r])
+      if (rounding_table[r].shift == shift)
+        rounding_add(accs, rounding_table[r].acc);
+  endfunction
+
+  // Taps on the centre column of kernel rows 0 to 2 only, so that the sum of
+  // window k is 64 * P0 + P1 - 128 * P2 from column k + (K - 1) / 2 of
+  // lines 0 to 2. A frame of K lines has one output line.
+  function automatic coefficient_grid_t rounding_grid(int kernel);
+    coefficient_grid_t grid;
+    int                offset;
+    offset = (5 - kernel) / 2;
+    foreach (grid[i])
+      grid[i] = 0;
+    grid[offset * 5 + 2]       = 64;
+    grid[(offset + 1) * 5 + 2] = 1;
+    grid[(offset + 2) * 5 + 2] = -128;
+    return grid;
+  endfunction
+
+  function automatic void rounding_frame(int s, int kernel, int shift, longint accs[$]);
+    logic [11:0] pixels [5][ROUNDING_WIDTH];
+    int          centre;
+    centre = (kernel - 1) / 2;
+
+    // Pixels under zero coefficients
+    for (int y = 0; y < kernel; y++)
+      for (int x = 0; x < ROUNDING_WIDTH; x++)
+        pixels[y][x] = 12'((x * 97 + y * 1031 + shift * 13) % 4096);
+
+    // Sums of the cases
+    foreach (accs[k]) begin
+      longint p0;
+      longint p1;
+      longint p2;
+      longint rest;
+      if (accs[k] >= 0) begin
+        p2 = 0;
+        rest = accs[k];
+      end
+      else begin
+        p2 = (127 - accs[k]) / 128;
+        rest = accs[k] + 128 * p2;
+      end
+      p0 = rest / 64;
+      p1 = rest % 64;
+      if (64 * p0 + p1 - 128 * p2 != accs[k] || p0 > 4095 || p2 > 4095)
+        fail($sformatf("stripe %0d: sum %0d has no pixels under the taps", s, accs[k]));
+      pixels[0][k + centre] = 12'(p0);
+      pixels[1][k + centre] = 12'(p1);
+      pixels[2][k + centre] = 12'(p2);
+    end
+
+    for (int y = 0; y < kernel; y++)
+      for (int x = 0; x < ROUNDING_WIDTH; x++) begin
+        logic [3:0] sync;
+        int         k;
+        sync = '0;
+        sync[FRAME_START] = (y == 0) && (x == 0);
+        sync[LINE_START]  = (x == 0);
+        sync[LINE_END]    = (x == ROUNDING_WIDTH - 1);
+        sync[FRAME_END]   = (y == kernel - 1) && (x == ROUNDING_WIDTH - 1);
+        stream[s].beat(pixels[y][x], sync);
+        k = x - kernel + 1;
+        if (y == kernel - 1 && k >= 0 && k < accs.size()) begin
+          int index;
+          int expected;
+          int model_pixel;
+          index       = stream[s].planner.output_count - 1;
+          expected    = clamp_pixel(round_even(accs[k], shift));
+          model_pixel = int'(stream[s].planner.expected[$].pixel);
+          if (model_pixel != expected)
+            fail($sformatf("stripe %0d: shift %0d sum %0d, model gives %0d, the rule %0d",
+                           s, shift, accs[k], model_pixel, expected));
+          rounding_expected[s][index] = expected;
+          foreach (rounding_table[r])
+            if (rounding_table[r].shift == shift && rounding_table[r].acc == accs[k]) begin
+              rounding_row[s][index] = r;
+              if (s == 0)
+                rounding_model[r] = model_pixel;
+            end
+        end
+      end
+  endfunction
+
+  // Model rule against the reference, unclamped, at ties and their
+  // neighbours on both sides of zero
+  function automatic void rounding_model_rule();
+    int compared = 0;
+    for (int shift = 0; shift < 16; shift++)
+      for (int q = -5; q <= 5; q++)
+        for (int offset = -1; offset <= 1; offset++) begin
+          longint acc;
+          longint got;
+          acc = (shift == 0) ? longint'(2 * q + offset) : (2 * q + 1) * (longint'(1) << (shift - 1)) + offset;
+          got = model[0].rounded(acc, shift);
+          compared++;
+          if (got != round_even(acc, shift))
+            fail($sformatf("model rounds sum %0d at shift %0d to %0d, expected %0d",
+                           acc, shift, got, round_even(acc, shift)));
+        end
+    $display("rounding: model rule compared at %0d sums", compared);
+  endfunction
+
+  // Table of the interface specification, both releases
+  function automatic void rounding_table_check();
+    foreach (rounding_table[r]) begin
+      rounding_row_t row;
+      row = rounding_table[r];
+      if (round_half_up(row.acc, row.shift) != row.release_14)
+        fail($sformatf("table: shift %0d sum %0d, release 1.4 rule gives %0d, table %0d",
+                       row.shift, row.acc, round_half_up(row.acc, row.shift), row.release_14));
+      if (clamp_pixel(round_even(row.acc, row.shift)) != row.release_15)
+        fail($sformatf("table: shift %0d sum %0d, release 1.5 rule gives %0d, table %0d",
+                       row.shift, row.acc, clamp_pixel(round_even(row.acc, row.shift)), row.release_15));
+      if (rounding_model[r] != row.release_15)
+        fail($sformatf("table: shift %0d sum %0d, model gives %0d, table %0d",
+                       row.shift, row.acc, rounding_model[r], row.release_15));
+      $display("rounding table: shift %0d sum %0d, release 1.4 %0d, release 1.5 %0d, model %0d",
+               row.shift, row.acc, row.release_14, row.release_15, rounding_model[r]);
+    end
+  endfunction
+
+  // Case frames at shifts 0 to 15 on every stripe, queued ahead of any
+  // other traffic of the run
+  function automatic void rounding_cases();
+    foreach (rounding_model[r])
+      rounding_model[r] = -1;
+    for (int s = 0; s < 4; s++) begin
+      int kernel;
+      kernel = (s % 2) ? 5 : 3;
+      stream[s].configure(ROUNDING_WIDTH, kernel, whole_map(5 * s), rounding_grid(kernel), 0);
+      for (int shift = 0; shift < 16; shift++) begin
+        longint accs[$];
+        longint part[$];
+        rounding_accs(accs, shift);
+        if (shift > 0)
+          stream[s].set_shift(shift);
+        foreach (accs[i]) begin
+          part.push_back(accs[i]);
+          if (part.size() == ROUNDING_WIDTH - kernel + 1 || i == accs.size() - 1) begin
+            rounding_frame(s, kernel, shift, part);
+            part.delete();
+          end
+        end
+      end
+      stream[s].quiet();
+    end
+    rounding_model_rule();
+    rounding_table_check();
+  endfunction
+
+  // Every case checked again at the output port, apart from the model
+  always @(posedge clk)
+    for (int s = 0; s < 4; s++)
+      if (outputs_checked[s] > rounding_seen[s]) begin
+        int index;
+        rounding_seen[s] = outputs_checked[s];
+        index = outputs_checked[s] - 1;
+        if (rounding_expected[s].exists(index)) begin
+          rounding_checked[s]++;
+          if (prev_pixel[s] !== 12'(rounding_expected[s][index]))
+            fail($sformatf("stripe %0d: rounding case %0d output %0d, expected %0d",
+                           s, index, prev_pixel[s], rounding_expected[s][index]));
+          if (s == 0 && rounding_row[s].exists(index))
+            $display("rounding table: stripe %0d shift %0d sum %0d, output %0d",
+                     s, rounding_table[rounding_row[s][index]].shift, rounding_table[rounding_row[s][index]].acc,
+                     prev_pixel[s]);
+          if (rounding_checked[s] == rounding_expected[s].num())
+            $display("rounding: stripe %0d, %0d cases checked at the output", s, rounding_checked[s]);
+        end
+      end
+
+  task automatic run_rounding();
+    check_latency = 1'b1;
+    strict_error  = 1'b1;
+    rounding_cases();
+    release_reset(2);
+    quiet_all();
+    wait_idle();
+    wait_cycles(2);
+    for (int s = 0; s < 4; s++)
+      if (rounding_checked[s] != rounding_expected[s].num())
+        fail($sformatf("stripe %0d: %0d of %0d rounding cases reached the output",
+                       s, rounding_checked[s], rounding_expected[s].num()));
+  endtask
