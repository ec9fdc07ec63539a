--- a/tb/lbp_tb.sv
+++ b/tb/lbp_tb.sv
@@ -955,6 +955,7 @@
     check_latency = 1'b1;
     strict_error  = 1'b1;
     rounding_cases();
+    marker_cases();
     for (int s = 0; s < 4; s++)
       stream[s].configure(32, (s % 2) ? 3 : 5, whole_map(5 * s), stream[s].random_grid(), 9);
     release_reset(2);
@@ -980,6 +981,7 @@
   endtask
 
 `include "lbp_rounding_cases.sv"
+`include "lbp_marker_cases.sv"
 
   // ==========================================================================
   // Run: commit rules and framing
@@ -2426,6 +2428,7 @@
       "stall":          run_stall();
       "config_packets": run_config_packets();
       "rounding":       run_rounding();
+      "markers":        run_markers();
       "config_commit":  run_config_commit();
       "overlap":        run_overlap();
       "backpressure":   run_backpressure();
--- a/tb/lbp_rounding_cases.sv
+++ b/tb/lbp_rounding_cases.sv
@@ -14,25 +14,35 @@
     longint acc;
     int     release_14;
     int     release_15;
+    int     release_16;
   } rounding_row_t;
 
   localparam int     ROUNDING_WIDTH = 32;
   localparam longint ROUNDING_MIN   = -128 * 4095;
   localparam longint ROUNDING_MAX   = 64 * 4095 + 63;
 
-  rounding_row_t rounding_table [7] = '{
-    '{1,  5,     3,    2},
-    '{1,  7,     4,    4},
-    '{2,  10,    3,    2},
-    '{2,  6,     2,    2},
-    '{1,  8191,  4095, 4095},
-    '{15, 16384, 1,    0},
-    '{15, 81920, 3,    2}
+  rounding_row_t rounding_table [16] = '{
+    '{1,  5,     3,    2,    2},
+    '{1,  7,     4,    4,    4},
+    '{2,  10,    3,    2,    2},
+    '{2,  6,     2,    2,    2},
+    '{1,  8191,  4095, 4095, 4094},
+    '{15, 16384, 1,    0,    1},
+    '{15, 81920, 3,    2,    2},
+    '{1,  1,     1,    0,    1},
+    '{1,  3,     2,    2,    2},
+    '{1,  8187,  4094, 4094, 4094},
+    '{1,  8189,  4095, 4094, 4094},
+    '{1,  8190,  4095, 4095, 4094},
+    '{0,  0,     0,    0,    1},
+    '{0,  4095,  4095, 4095, 4094},
+    '{0,  2,     2,    2,    2},
+    '{4,  -40,   0,    0,    1}
   };
 
   int     rounding_expected [4][int];
   int     rounding_row      [4][int];
-  int     rounding_model    [7];
+  int     rounding_model    [16];
   int     rounding_seen     [4] = '{0, 0, 0, 0};
   int     rounding_checked  [4] = '{0, 0, 0, 0};
 
@@ -59,6 +69,18 @@
     return int'(value);
   endfunction
 
+  // Release 1.6: codes 0 and 4095 are line markers, so a clamped result
+  // moves one step inside them
+  function automatic int marked_pixel(longint value);
+    int pixel;
+    pixel = clamp_pixel(value);
+    if (pixel == 0)
+      return 1;
+    if (pixel == 4095)
+      return 4094;
+    return pixel;
+  endfunction
+
   function automatic int round_half_up(longint acc, int shift);
     if (shift == 0)
       return clamp_pixel(acc);
@@ -174,7 +196,7 @@
           int expected;
           int model_pixel;
           index       = stream[s].planner.output_count - 1;
-          expected    = clamp_pixel(round_even(accs[k], shift));
+          expected    = marked_pixel(round_even(accs[k], shift));
           model_pixel = int'(stream[s].planner.expected[$].pixel);
           if (model_pixel != expected)
             fail($sformatf("stripe %0d: shift %0d sum %0d, model gives %0d, the rule %0d",
@@ -209,7 +231,7 @@
     $display("rounding: model rule compared at %0d sums", compared);
   endfunction
 
-  // Table of the interface specification, both releases
+  // Table of the interface specification, all three releases
   function automatic void rounding_table_check();
     foreach (rounding_table[r]) begin
       rounding_row_t row;
@@ -220,11 +242,14 @@
       if (clamp_pixel(round_even(row.acc, row.shift)) != row.release_15)
         fail($sformatf("table: shift %0d sum %0d, release 1.5 rule gives %0d, table %0d",
                        row.shift, row.acc, clamp_pixel(round_even(row.acc, row.shift)), row.release_15));
-      if (rounding_model[r] != row.release_15)
+      if (marked_pixel(round_even(row.acc, row.shift)) != row.release_16)
+        fail($sformatf("table: shift %0d sum %0d, release 1.6 rule gives %0d, table %0d",
+                       row.shift, row.acc, marked_pixel(round_even(row.acc, row.shift)), row.release_16));
+      if (rounding_model[r] != row.release_16)
         fail($sformatf("table: shift %0d sum %0d, model gives %0d, table %0d",
-                       row.shift, row.acc, rounding_model[r], row.release_15));
-      $display("rounding table: shift %0d sum %0d, release 1.4 %0d, release 1.5 %0d, model %0d",
-               row.shift, row.acc, row.release_14, row.release_15, rounding_model[r]);
+                       row.shift, row.acc, rounding_model[r], row.release_16));
+      $display("rounding table: shift %0d sum %0d, release 1.4 %0d, release 1.5 %0d, release 1.6 %0d, model %0d",
+               row.shift, row.acc, row.release_14, row.release_15, row.release_16, rounding_model[r]);
     end
   endfunction
 
@@ -267,14 +292,14 @@
         if (rounding_expected[s].exists(index)) begin
           rounding_checked[s]++;
           if (prev_pixel[s] !== 12'(rounding_expected[s][index]))
-            fail($sformatf("stripe %0d: rounding case %0d output %0d, expected %0d",
+            fail($sformatf("stripe %0d: case output %0d is %0d, expected %0d",
                            s, index, prev_pixel[s], rounding_expected[s][index]));
           if (s == 0 && rounding_row[s].exists(index))
             $display("rounding table: stripe %0d shift %0d sum %0d, output %0d",
                      s, rounding_table[rounding_row[s][index]].shift, rounding_table[rounding_row[s][index]].acc,
                      prev_pixel[s]);
           if (rounding_checked[s] == rounding_expected[s].num())
-            $display("rounding: stripe %0d, %0d cases checked at the output", s, rounding_checked[s]);
+            $display("case set: stripe %0d, %0d cases checked at the output", s, rounding_checked[s]);
         end
       end
 
--- /dev/null
+++ b/tb/lbp_marker_cases.sv
@@ -0,0 +1,163 @@
+// ============================================================================
+// lbp_marker_cases.sv  Line marker codes kept off the output
+// ============================================================================
+
+  // This file is included into lbp_tb after lbp_rounding_cases.sv, whose
+  // case frames, reference rules and output check it uses.
+
+  // ==========================================================================
+  // Run: marker codes 0 and 4095 at both ends of the clamp
+  // ==========================================================================
+
+  typedef enum int {
+    MARKER_BELOW,
+    MARKER_ZERO,
+    MARKER_ONE,
+    MARKER_INSIDE,
+    MARKER_4094,
+    MARKER_4095,
+    MARKER_ABOVE
+  } marker_class_t;
+
+  localparam int MARKER_CLASSES = 7;
+  localparam int MARKER_KINDS   = 3;
+
+  string marker_class_names [MARKER_CLASSES] = '{"below 0", "at 0", "at 1", "from 2 to 4093", "at 4094", "at 4095",
+                                                  "above 4095"};
+  string marker_kind_names  [MARKER_KINDS]   = '{"shift 0", "tie", "off a tie"};
+
+  // Rounded values around both ends of the pixel range
+  int marker_values [9] = '{-2, -1, 0, 1, 2, 4093, 4094, 4095, 4096};
+
+  int marker_reached [MARKER_KINDS][MARKER_CLASSES];
+
+  function automatic marker_class_t marker_class(longint value);
+    if (value < 0)
+      return MARKER_BELOW;
+    if (value == 0)
+      return MARKER_ZERO;
+    if (value == 1)
+      return MARKER_ONE;
+    if (value < 4094)
+      return MARKER_INSIDE;
+    if (value == 4094)
+      return MARKER_4094;
+    if (value == 4095)
+      return MARKER_4095;
+    return MARKER_ABOVE;
+  endfunction
+
+  // Shift 0, a tie, or a sum off a tie at a shift above 0
+  function automatic int marker_kind(longint acc, int shift);
+    longint step;
+    longint rest;
+    if (shift == 0)
+      return 0;
+    step = longint'(1) << shift;
+    rest = acc % step;
+    if (rest < 0)
+      rest += step;
+    return (2 * rest == step) ? 1 : 2;
+  endfunction
+
+  // Every value above exactly, its ties and the sums one either side of
+  // both, with the largest and smallest sums that the taps reach
+  function automatic void marker_accs(ref longint accs[$], input int shift);
+    longint step;
+    longint half;
+    step = longint'(1) << shift;
+    half = step / 2;
+    if (shift == 0) begin
+      longint values[12] = '{ROUNDING_MIN, -2, -1, 0, 1, 2, 4093, 4094, 4095, 4096, 4097, ROUNDING_MAX};
+      foreach (values[i])
+        rounding_add(accs, values[i]);
+    end
+    else begin
+      foreach (marker_values[i]) begin
+        longint base;
+        base = marker_values[i] * step;
+        rounding_add(accs, base);
+        rounding_add(accs, base - 1);
+        rounding_add(accs, base + 1);
+        rounding_add(accs, base + half);
+        rounding_add(accs, base + half - 1);
+        rounding_add(accs, base + half + 1);
+      end
+      rounding_add(accs, ROUNDING_MIN);
+      rounding_add(accs, ROUNDING_MAX);
+    end
+    foreach (rounding_table[r])
+      if (rounding_table[r].shift == shift)
+        rounding_add(accs, rounding_table[r].acc);
+  endfunction
+
+  // Ties round to even values, so they never give 1 or 4095 directly
+  function automatic bit marker_required(int kind, int value_class);
+    if (kind == 1)
+      return value_class != MARKER_ONE && value_class != MARKER_4095;
+    return 1'b1;
+  endfunction
+
+  function automatic void marker_reach_check();
+    for (int kind = 0; kind < MARKER_KINDS; kind++) begin
+      string line;
+      line = $sformatf("markers: %s:", marker_kind_names[kind]);
+      for (int value_class = 0; value_class < MARKER_CLASSES; value_class++) begin
+        if (value_class > 0)
+          line = {line, ","};
+        line = {line, $sformatf(" %0d %s", marker_reached[kind][value_class], marker_class_names[value_class])};
+        if (marker_required(kind, value_class) && marker_reached[kind][value_class] == 0)
+          fail($sformatf("markers: no case rounds %s at %s", marker_class_names[value_class],
+                         marker_kind_names[kind]));
+      end
+      $display("%s", line);
+    end
+  endfunction
+
+  // Case frames at shifts 0 to 15 on every stripe, queued ahead of any
+  // other traffic of the run, with the kernel that the rounding cases do
+  // not use on that stripe
+  function automatic void marker_cases();
+    foreach (rounding_model[r])
+      rounding_model[r] = -1;
+    foreach (marker_reached[kind, value_class])
+      marker_reached[kind][value_class] = 0;
+    for (int s = 0; s < 4; s++) begin
+      int kernel;
+      kernel = (s % 2) ? 3 : 5;
+      stream[s].configure(ROUNDING_WIDTH, kernel, whole_map(5 * s), rounding_grid(kernel), 0);
+      for (int shift = 0; shift < 16; shift++) begin
+        longint accs[$];
+        longint part[$];
+        marker_accs(accs, shift);
+        if (shift > 0)
+          stream[s].set_shift(shift);
+        foreach (accs[i]) begin
+          if (s == 0)
+            marker_reached[marker_kind(accs[i], shift)][marker_class(round_even(accs[i], shift))]++;
+          part.push_back(accs[i]);
+          if (part.size() == ROUNDING_WIDTH - kernel + 1 || i == accs.size() - 1) begin
+            rounding_frame(s, kernel, shift, part);
+            part.delete();
+          end
+        end
+      end
+      stream[s].quiet();
+    end
+    marker_reach_check();
+    rounding_table_check();
+  endfunction
+
+  task automatic run_markers();
+    check_latency = 1'b1;
+    strict_error  = 1'b1;
+    marker_cases();
+    release_reset(2);
+    quiet_all();
+    wait_idle();
+    wait_cycles(2);
+    for (int s = 0; s < 4; s++)
+      if (rounding_checked[s] != rounding_expected[s].num())
+        fail($sformatf("stripe %0d: %0d of %0d marker cases reached the output",
+                       s, rounding_checked[s], rounding_expected[s].num()));
+  endtask
