--- a/model/lbp_model_pkg.sv
+++ b/model/lbp_model_pkg.sv
@@ -382,10 +382,11 @@
           acc += longint'(frame_coefficient[(offset + i) * 5 + offset + j])
                * longint'(store[(line - frame_kernel + 1 + i) % 5][column - frame_kernel + 1 + j]);
       result = rounded(acc, frame_shift);
-      if (result < 0)
-        result = 0;
-      if (result > 4095)
-        result = 4095;
+      // Codes 0 and 4095 are line markers at the tone-mapping block
+      if (result < 1)
+        result = 1;
+      if (result > 4094)
+        result = 4094;
       return int'(result);
     endfunction
 
