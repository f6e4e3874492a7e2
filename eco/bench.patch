diff --git a/tb/ce_tb.sv b/tb/ce_tb.sv
index cc02fe4..a60b7c1 100644
--- a/tb/ce_tb.sv
+++ b/tb/ce_tb.sv
@@ -595,6 +595,31 @@ module ce_tb;
     reg_check($sformatf("STATUS %s", when), STATUS, status_expected(), busy_free ? ~STATUS_BUSY : status_mask());
   endtask
 
+  // A read in traffic may come before the decisions of symbols still in export, so the masked count may lag the
+  // model by the masked symbols among them
+  function automatic int masked_in_flight();
+    int count = 0;
+    foreach (eq_queue[n]) count += int'(eq_queue[n].masked);
+    return count;
+  endfunction
+
+  function automatic void check_masked_count(string name, logic [31:0] value, int in_flight);
+    int expected = int'(model.status_count()[31:24]);
+    int behind = (expected - int'(value[31:24]) + 256) % 256;
+    if ($isunknown(value[31:24]) || behind > in_flight)
+      fail($sformatf("%s reads masked_symbols %h, expected %0d less 0 to %0d", name, value[31:24], expected,
+                     in_flight));
+  endfunction
+
+  task automatic check_status_in_traffic(string when, bit [31:0] expected, bit [31:0] mask);
+    logic [31:0] value;
+    int in_flight = masked_in_flight();
+    reg_read(STATUS, value);
+    if ((value & mask) !== (expected & mask))
+      fail($sformatf("STATUS %s reads %h, expected %h (mask %h)", when, value, expected, mask));
+    check_masked_count($sformatf("STATUS %s", when), value, in_flight);
+  endtask
+
   task automatic clear_status(bit [31:0] bits);
     reg_write(STATUS, bits);
     if (bits[0]) status_cleared = 0;
@@ -796,8 +821,11 @@ module ce_tb;
   task automatic wait_bank_free(int bank);
     logic [31:0] value;
     int tries = 0;
+    int in_flight;
     do begin
+      in_flight = masked_in_flight();
       reg_read(STATUS, value);
+      check_masked_count($sformatf("STATUS while waiting for bank %0d", bank), value, in_flight);
       tries++;
     end while (value[8 + bank] !== 1'b0 && tries < 2000);
     if (tries == 2000) fail($sformatf("bank %0d stays busy", bank));
@@ -837,8 +865,11 @@ module ce_tb;
   task automatic wait_tables_cleared();
     logic [31:0] value;
     int tries = 0;
+    int in_flight;
     do begin
+      in_flight = masked_in_flight();
       reg_read(STATUS, value);
+      check_masked_count("STATUS while waiting for the tables", value, in_flight);
       tries++;
     end while (!value[0] && tries < 200);
     if (!value[0]) fail("STATUS.tables_cleared never set after core reset");
@@ -939,6 +970,9 @@ module ce_tb;
   task automatic run_training();
     int loads[CARRIERS];
     logic [31:0] value;
+    int masked_stops[3] = '{255, 256, 260};
+    int masked_total;
+    int sent = 0;
 
     // check the register map at reset
     reg_check("ID", ID_ADDR, ID_VALUE);
@@ -1004,6 +1038,30 @@ module ce_tb;
     wait_idle();
     check_last("at the end");
     window_check(3, 500, 6);
+
+    // count masked symbols through the wrap at 256, masked by impulses and by length errors between accepted ones
+    // At 255 every bit of the count is set, and a write of ones must leave it.
+    configure(32'h0000_0300, 32'h0000_0001, 32'h0040_0010);
+    masked_total = model.masked_symbols;
+    foreach (masked_stops[n]) begin
+      while (masked_total < masked_stops[n]) begin
+        case (sent % 8)
+          3: send_symbol(TYPE_DATA0);
+          5: send_symbol(TYPE_CE, BEATS, 0, 96);
+          7: send_symbol(TYPE_DATA0, BEATS, (sent % 16 == 7) ? -1 : 1);
+          default: send_symbol(TYPE_DATA0, BEATS, 0, 96, 20000, 300);
+        endcase
+        masked_total += int'(records[records.size() - 1].masked);
+        sent++;
+      end
+      wait_idle();
+      check_last($sformatf("after %0d masked symbols", masked_total));
+      check_status($sformatf("after %0d masked symbols", masked_total));
+      if (masked_total == 255) begin
+        clear_status('1);
+        check_status("after writing ones");
+      end
+    end
     report_finish();
   endtask
 
@@ -1028,7 +1086,7 @@ module ce_tb;
     repeat (3) send_symbol(TYPE_DATA0);
 
     // rewrite bank 1 while bank 0 is in use
-    reg_check("STATUS with bank 0 in use", STATUS, status_expected(), 32'h0000_0200);
+    check_status_in_traffic("with bank 0 in use", status_expected(), 32'h0000_0200);
     for (int c = 100; c < 164; c++) window_write(1, c, (c * 5) % 13);
     window_check(1, 98, 8);
 
@@ -1037,7 +1095,7 @@ module ce_tb;
     dec_hold_id = held;
     repeat (3) send_symbol(TYPE_DATA1);
     foreach (records[n]) if (records[n].id == held) wait_for_start(records[n]);
-    reg_check("STATUS with bank 1 waiting", STATUS, 32'h0000_0200, 32'h0000_0200);
+    check_status_in_traffic("with bank 1 waiting", 32'h0000_0200, 32'h0000_0200);
     dec_hold_id = -1;
 
     // rewrite bank 0 once it is free
@@ -1124,9 +1182,14 @@ module ce_tb;
     noise_amplitude = 40;
     clear_status(32'h0000_0001);
 
+    // mask two data symbols by length errors, so that the reset comes in mid-count
     repeat (2) send_symbol(TYPE_CE);
-    repeat (3) send_symbol(TYPE_DATA0);
+    send_symbol(TYPE_DATA0, BEATS, -1);
+    send_symbol(TYPE_DATA0, BEATS, 1);
+    send_symbol(TYPE_DATA0);
     victim = records[3];
+    wait_for_eq_beats(victim, 1);
+    check_status("before the core reset", 1);
     wait_for_eq_beats(victim, 300);
 
     // assert rst_n and drop everything in flight
@@ -1180,7 +1243,8 @@ module ce_tb;
     for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 1024 && c < 1280) ? 12 : 0;
     program_loadings(0, loads);
     send_symbol(TYPE_CE);
-    repeat (2) send_symbol(TYPE_DATA0);
+    send_symbol(TYPE_DATA0, BEATS, 2);
+    send_symbol(TYPE_DATA0);
     wait_idle();
     check_last("before the reset with the sources running");
     check_status("before the reset with the sources running");
@@ -1224,6 +1288,7 @@ module ce_tb;
     repeat (16) @(posedge clk);
     @(negedge clk);
     rst_n = 1;
+    reg_check("STATUS in the first cycle after core reset", STATUS, 0, '1, 1);
 
     // hold the stale streams while only a channel-estimation symbol is in the block
     repeat (RESET_GUARD_CYCLES) @(posedge clk);
@@ -1317,8 +1382,10 @@ module ce_tb;
     make_channel(seed);
     noise_amplitude = 40;
 
+    // mask the first data symbol by a length error, so that the count is not 0 when presetn comes
     repeat (2) send_symbol(TYPE_CE);
-    repeat (4) send_symbol(TYPE_DATA0);
+    send_symbol(TYPE_DATA0, BEATS, -1);
+    repeat (3) send_symbol(TYPE_DATA0);
     wait_for_eq_beats(records[2], 500);
     reg_write(IMPULSE, IMPULSE_RESET);
     repeat (2) @(posedge clk);
@@ -1421,7 +1488,7 @@ module ce_tb;
         model.loading[0][carrier] = new_value;
         assert_presetn();
       end
-      release_presetn_and_read(STATUS, 0);
+      release_presetn_and_read(STATUS, status_expected());
       window_read(0, carrier, value);
       if (value !== 32'(old_value) && value !== 32'(new_value))
         fail($sformatf("cut window write left %0d on carrier %0d, neither %0d nor %0d",
@@ -1592,7 +1659,7 @@ module ce_tb;
         check_last("at an idle point");
         check_status("at an idle point");
         window_check(3, pick(generator_random, 0, CARRIERS - 1), 3);
-        if (pick(generator_random, 0, 1) == 0) clear_status(32'(pick(generator_random, 0, 7)));
+        if (pick(generator_random, 0, 1) == 0) clear_status(32'(pick(generator_random, 0, 7)) | 32'hFFFF_0000);
         if (pick(generator_random, 0, 1) == 0) random_configuration();
       end
     end
@@ -1619,7 +1686,9 @@ module ce_tb;
     $display("ce_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
     // stop a run that hangs
-    limit_cycles = 600_000;
+    // The training run sends about 300 symbols to wrap the masked count, and the update after a masked symbol waits
+    // for its export, so it needs more time.
+    limit_cycles = (test_name == "training") ? 1_000_000 : 600_000;
     fork
       begin
         #(limit_cycles * period_ns);
