--- a/rtl/round_clamp.sv
+++ b/rtl/round_clamp.sv
@@ -29,6 +29,7 @@
   logic                        tie;
   logic                        above;
   logic [PIXEL_WIDTH-1:0]      clamped;
+  logic [PIXEL_WIDTH-1:0]      kept;
   logic                        result_clk;
 
   // ==========================================================================
@@ -49,6 +50,18 @@
     end
   end
 
+  // Codes 0 and 4095 mark lines at the tone-mapping block, so a clamped
+  // result moves one step inside them.
+  always_comb begin
+    if (clamped == '0) begin
+      kept = PIXEL_WIDTH'(1);
+    end else if (clamped == '1) begin
+      kept = {{(PIXEL_WIDTH-1){1'b1}}, 1'b0};
+    end else begin
+      kept = clamped;
+    end
+  end
+
   // ==========================================================================
   // Result register
   // ==========================================================================
@@ -64,7 +77,7 @@
       result      <= '0;
       result_sync <= '0;
     end else begin
-      result      <= clamped;
+      result      <= kept;
       result_sync <= sum_sync;
     end
   end
