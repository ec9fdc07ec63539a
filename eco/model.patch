--- a/model/lbp_model_pkg.sv
+++ b/model/lbp_model_pkg.sv
@@ -356,9 +356,23 @@
       frame_coefficient = active.coefficient;
     endfunction
 
+    // Nearest value, halves to even, before the clamp
+    function longint rounded(longint acc, int shift);
+      longint quotient;
+      longint remainder;
+      longint half;
+      if (shift == 0)
+        return acc;
+      quotient  = acc >>> shift;
+      remainder = acc - (quotient <<< shift);
+      half      = longint'(1) << (shift - 1);
+      if (remainder > half || (remainder == half && quotient[0]))
+        quotient++;
+      return quotient;
+    endfunction
+
     function int filter();
       longint acc;
-      longint biased;
       longint result;
       int     offset;
       offset = (5 - frame_kernel) / 2;
@@ -367,8 +381,7 @@
         for (int j = 0; j < frame_kernel; j++)
           acc += longint'(frame_coefficient[(offset + i) * 5 + offset + j])
                * longint'(store[(line - frame_kernel + 1 + i) % 5][column - frame_kernel + 1 + j]);
-      biased = acc + ((frame_shift > 0) ? (longint'(1) << (frame_shift - 1)) : 0);
-      result = biased >>> frame_shift;
+      result = rounded(acc, frame_shift);
       if (result < 0)
         result = 0;
       if (result > 4095)
