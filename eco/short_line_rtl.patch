--- a/rtl/window_builder.sv
+++ b/rtl/window_builder.sv
@@ -114,8 +114,9 @@
   end
 
   // A short line leaves the row streams out of step, so the rest of that
-  // frame is taken without waiting for row words. Its output is undefined.
-  assign rows_ok        = corrupt || &row_ready;
+  // frame, from the line start that ends the short line, is taken without
+  // waiting for row words. Its output is undefined.
+  assign rows_ok        = corrupt || (in_line_start && next_in_width) || &row_ready;
   // A frame start also waits for the grant of the frame before it. A short
   // line can bring two frame starts within one claim's wait, and the one
   // grant would then be taken for the wrong frame.
@@ -491,7 +492,7 @@
     push_write |-> write_space);
 
   rows_present_at_take : assert property (@(posedge clk) disable iff (!rst_n)
-    (window_shift && !corrupt) |-> &row_ready);
+    (window_shift && !corrupt && !(in_line_start && next_in_width)) |-> &row_ready);
 
   frame_start_allowed : assert property (@(posedge clk) disable iff (!rst_n)
     frame_start |-> !frame_in_flight[older_tag]);
