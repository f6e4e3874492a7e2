--- a/model/ce_model.sv
+++ b/model/ce_model.sv
@@ -17,6 +17,9 @@
     0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
     19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31};
 
+  // Outcome of a decision stream's first beat
+  typedef enum {STREAM_TAKEN, STREAM_SKIPS, STREAM_DROPPED} stream_verdict_t;
+
   typedef struct {
     int est_i;
     int est_q;
@@ -303,6 +306,18 @@
       fill_export();
     endfunction
 
+    // Decide a data symbol whose stream the decoder skipped (release 2.1)
+    // Its pass takes no bits, so no carrier is updated, and it is masked without a length error.
+    function void skip_symbol();
+      length_error = 0;
+      flagged = 0;
+      updated = 0;
+      masked = 1;
+      decided = (decided + 1) % 256;
+      masked_symbols = (masked_symbols + 1) % 256;
+      fill_export();
+    endfunction
+
     function bit [47:0] eq_carrier(int c);
       return {notch[c], 15'(variance[c]), 16'(est_q[c]), 16'(est_i[c])};
     endfunction
@@ -328,6 +343,17 @@
       return 0;
     endfunction
 
+    // Judge a stream's first beat against the waiting data symbol and the symbol queued behind it
+    // A stream with the number of the queued symbol skips the waiting one, but only when the queued one is a data
+    // symbol. Give queued_number as -1 when no symbol is queued or the queued one is not a data symbol.
+    function stream_verdict_t judge_stream(int stream_number, int waiting_number, int queued_number);
+      if ((stream_number % SYMBOL_NUMBERS) == (waiting_number % SYMBOL_NUMBERS)) return STREAM_TAKEN;
+      if (queued_number >= 0 && (stream_number % SYMBOL_NUMBERS) == (queued_number % SYMBOL_NUMBERS))
+        return STREAM_SKIPS;
+      dropped = (dropped + 1) % 256;
+      return STREAM_DROPPED;
+    endfunction
+
     function bit [31:0] status_count();
       return {8'(masked_symbols), 8'(dropped), 16'd0};
     endfunction
