--- a/rtl/round_clamp.sv
+++ b/rtl/round_clamp.sv
@@ -21,8 +21,12 @@
   output logic [PIXEL_WIDTH-1:0]      result
 );
 
-  // The sum already holds the rounding bias, so the shift rounds halves up.
+  // The sum already holds a bias of half an output step, so the shift rounds
+  // halves up. A sum whose bits below the shift are all zero was a tie, and
+  // its result drops to the even value below.
   logic signed [SUM_WIDTH-1:0] shifted;
+  logic [14:0]                 below_mask;
+  logic                        tie;
   logic                        above;
   logic [PIXEL_WIDTH-1:0]      clamped;
   logic                        result_clk;
@@ -30,8 +34,10 @@
   // ==========================================================================
   // Shift and clamp
   // ==========================================================================
-  assign shifted = sum >>> sum_shift;
-  assign above   = shifted[SUM_WIDTH-2:PIXEL_WIDTH] != '0;
+  assign shifted    = sum >>> sum_shift;
+  assign below_mask = 15'((16'd1 << sum_shift) - 16'd1);
+  assign tie        = (sum[14:0] & below_mask) == '0 && sum_shift != 4'd0;
+  assign above      = shifted[SUM_WIDTH-2:PIXEL_WIDTH] != '0;
 
   always_comb begin
     if (shifted[SUM_WIDTH-1]) begin
@@ -39,7 +45,7 @@
     end else if (above) begin
       clamped = '1;
     end else begin
-      clamped = shifted[PIXEL_WIDTH-1:0];
+      clamped = {shifted[PIXEL_WIDTH-1:1], shifted[0] & ~tie};
     end
   end
 
