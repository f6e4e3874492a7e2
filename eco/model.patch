diff --git a/model/ce_model.sv b/model/ce_model.sv
index 215df0d..ee81005 100644
--- a/model/ce_model.sv
+++ b/model/ce_model.sv
@@ -135,6 +135,9 @@ package ce_model_pkg;
     // decision streams dropped as stale, modulo 256
     int dropped;
 
+    // symbols masked since the last core reset, modulo 256
+    int masked_symbols;
+
     bit [95:0] eq_beat[BEATS];
     bit [15:0] tm_beat[BEATS];
 
@@ -176,6 +179,7 @@ package ce_model_pkg;
       end
       decided = 0;
       dropped = 0;
+      masked_symbols = 0;
       masked = 0;
       length_error = 0;
       flagged = 0;
@@ -286,6 +290,7 @@ package ce_model_pkg;
 
       masked = length_error || (flagged > count_limit);
       decided = (decided + 1) % 256;
+      if (masked) masked_symbols = (masked_symbols + 1) % 256;
 
       if (!masked)
         for (int c = 0; c < CARRIERS; c++)
@@ -324,7 +329,7 @@ package ce_model_pkg;
     endfunction
 
     function bit [31:0] status_count();
-      return {8'd0, 8'(dropped), 16'd0};
+      return {8'(masked_symbols), 8'(dropped), 16'd0};
     endfunction
 
     function bit [31:0] last_register();
