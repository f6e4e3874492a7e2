--- a/tb/ce_tb.sv
+++ b/tb/ce_tb.sv
@@ -26,6 +26,10 @@
   localparam int RESET_GUARD_CYCLES = 40;
   localparam int FINISH_LIMIT = 2200;
   localparam int SYMBOL_LIMIT = 5200;
+  // The block's own cycles with fft_ready at 0 reach 1,703 in the twelve runs
+  localparam int FFT_READY_LIMIT = 2500;
+  localparam int STALL_CHECK_CYCLES = 6000;
+  localparam int PASS_CYCLES = CARRIERS / 2;
 
   localparam int COS_TABLE[32] = '{
     1024, 1004, 946, 851, 724, 569, 392, 200, 0, -200, -392, -569, -724, -851, -946, -1004,
@@ -38,6 +42,8 @@
     bit decided;
     bit lost;
     bit stale;
+    symbol_record after_capture;
+    symbol_record skipped_before;
     bit [63:0] fft[$];
     bit [63:0] dec[$];
     bit [95:0] eq[BEATS];
@@ -273,6 +279,13 @@
     end
   end
 
+  // Hold a stream that follows a skip until capture has taken its symbol's last beat, so that the symbol is queued
+  // when the stream's number is judged
+  function automatic bit waits_for_capture(symbol_record record);
+    return record.after_capture != null &&
+           (record.after_capture.end_cycle < 0 || cycle < record.after_capture.end_cycle + 4);
+  endfunction
+
   // drive decision beats
   symbol_record dec_current;
   int dec_index = 0;
@@ -296,6 +309,10 @@
         else if (dec_current.stale && dec_gap == 0 && cycle != stream_cycle + stream_beat + 1)
           fail($sformatf("beat %0d of the stale stream of symbol %0d taken %0d cycles after its first",
                          stream_beat, dec_current.id, cycle - stream_cycle));
+        // check that a stream that skips is held until the skipped symbol's pass has run its carriers on two lanes
+        else if (dec_current.after_capture == dec_current && stream_beat == 1 && cycle - stream_cycle < PASS_CYCLES)
+          fail($sformatf("beat 1 of the stream of symbol %0d taken %0d cycles after the skip", dec_current.id,
+                         cycle - stream_cycle));
         stream_beat = dec_last ? 0 : stream_beat + 1;
         dec_index++;
         last_progress = cycle;
@@ -306,7 +323,7 @@
         end
       end
       if (dec_current == null && dec_queue.size() != 0 &&
-          (dec_hold_id < 0 || dec_queue[0].id < dec_hold_id)) begin
+          (dec_hold_id < 0 || dec_queue[0].id < dec_hold_id) && !waits_for_capture(dec_queue[0])) begin
         dec_current = dec_queue.pop_front();
         dec_index = 0;
       end
@@ -431,6 +448,51 @@
     end
   end
 
+  // Bound the time that fft_ready stays 0
+  // Only the block's own cycles count, not those in which a sink holds an export beat or the decoder leaves the block
+  // waiting for a beat, so that the bound holds at any pace of the sinks and the decoder. The check is suspended
+  // while the bench holds the decoder or a sink on purpose, and while a skip that cannot be recovered stalls the
+  // block until rst_n.
+  bit stall_expected = 0;
+  int fft_ready_low = 0;
+  int fft_ready_low_most = 0;
+  longint fft_ready_low_cycle = 0;
+  int fft_ready_span = 0;
+  int fft_ready_span_most = 0;
+  string fft_ready_suspended = "";
+
+  function automatic string fft_ready_excuse();
+    if (stall_expected) return "a skip that cannot be recovered stalls the block until rst_n";
+    if (dec_hold_id >= 0 || dec_pause_id >= 0) return "the decoder is held";
+    if (eq_block || tm_block) return "a sink is held";
+    return "";
+  endfunction
+
+  always @(posedge clk) begin
+    string excuse;
+    excuse = fft_ready_excuse();
+    if (excuse != fft_ready_suspended) begin
+      if (excuse != "") $display("cycle %0d: fft_ready bound suspended, %s", cycle, excuse);
+      else $display("cycle %0d: fft_ready bound resumed", cycle);
+      fft_ready_suspended = excuse;
+    end
+    if (!checks_on || !rst_n || fft_ready === 1'b1 || excuse != "") begin
+      fft_ready_low = 0;
+      fft_ready_span = 0;
+    end else begin
+      fft_ready_span++;
+      if (fft_ready_span > fft_ready_span_most) fft_ready_span_most = fft_ready_span;
+      if (!(eq_valid === 1'b1 && !eq_ready) && !(tm_valid === 1'b1 && !tm_ready) && !(dec_ready === 1'b1 && !dec_valid))
+        fft_ready_low++;
+      if (fft_ready_low > fft_ready_low_most) begin
+        fft_ready_low_most = fft_ready_low;
+        fft_ready_low_cycle = cycle;
+      end
+      if (fft_ready_low == FFT_READY_LIMIT + 1)
+        fail($sformatf("fft_ready held at 0 for more than %0d cycles", FFT_READY_LIMIT));
+    end
+  end
+
   // access registers over APB
   bit apb_access_phase = 0;
 
@@ -644,10 +706,14 @@
     end
   endfunction
 
+  // Skipped symbol whose next data symbol is still to come
+  symbol_record skipped_record = null;
+
   // Build a symbol, run it through the model and queue it
+  // The decoder sends no stream for a skipped symbol.
   task automatic send_symbol(int kind, int fft_beats = BEATS, int length_change = 0,
                              int impulse_carriers = 0, int impulse_amplitude = 20000, int impulse_first = -1,
-                             bit lost = 0);
+                             bit lost = 0, bit skipped = 0);
     symbol_record record = new();
     int xi[CARRIERS];
     int xq[CARRIERS];
@@ -661,6 +727,7 @@
     longint expected_i;
     longint expected_q;
     string verdict;
+    string stream_note = "";
 
     record.id = next_id++;
     record.number = (record.id + symbol_base) % 16;
@@ -725,7 +792,18 @@
     // predict the outcome
     // A symbol that a core reset will drop leaves the model alone, though the decoder still sends its stream.
     record.decided = (kind != TYPE_RESERVED) && (fft_beats >= BEATS) && !lost;
-    if (record.decided) begin
+    if (record.decided && skipped) begin
+      if (kind > TYPE_DATA1 || skipped_record != null) fail($sformatf("symbol %0d cannot be skipped", record.id));
+      model.skip_symbol();
+      skipped_record = record;
+    end else if (record.decided && skipped_record != null) begin
+      if (kind > TYPE_DATA1 || model.judge_stream(record.number, skipped_record.number, record.number) != STREAM_SKIPS)
+        fail($sformatf("symbol %0d cannot follow the skipped symbol %0d", record.id, skipped_record.id));
+      record.after_capture = record;
+      record.skipped_before = skipped_record;
+      skipped_record = null;
+    end
+    if (record.decided && !skipped) begin
       model.symbol(kind, yi, yq, record.dec);
       record.eq = model.eq_beat;
       record.tm = model.tm_beat;
@@ -737,6 +815,13 @@
       status_masked |= model.masked;
       verdict = $sformatf("%0d carriers updated, %0d flagged, %s%s", model.updated, model.flagged,
                           model.masked ? "masked" : "accepted", model.length_error ? " (length error)" : "");
+    end else if (record.decided) begin
+      record.eq = model.eq_beat;
+      record.tm = model.tm_beat;
+      record.masked = 1;
+      record.last_value = model.last_register();
+      status_masked = 1;
+      verdict = "skipped by the decoder, masked";
     end else if (lost) begin
       verdict = "to be lost in a core reset";
     end else begin
@@ -744,14 +829,16 @@
     end
 
     fft_queue.push_back(record);
-    if ((record.decided || lost) && record.dec.size() != 0) dec_queue.push_back(record);
+    if ((record.decided || lost) && record.dec.size() != 0 && !skipped) dec_queue.push_back(record);
     if (record.decided) begin
       eq_queue.push_back(record);
       tm_queue.push_back(record);
     end
     records.push_back(record);
-    $display("cycle %0d: symbol %0d (number %0d), type %0d, %0d FFT beats, %0d decision beats: %s",
-             cycle, record.id, record.number, kind, fft_beats, record.dec.size(), verdict);
+    if (skipped) stream_note = " not sent";
+    else if (record.after_capture != null) stream_note = " sent once it is captured";
+    $display("cycle %0d: symbol %0d (number %0d), type %0d, %0d FFT beats, %0d decision beats%s: %s",
+             cycle, record.id, record.number, kind, fft_beats, record.dec.size(), stream_note, verdict);
   endtask
 
   // Queue a copy of a symbol's decisions, which the next data symbol must not take
@@ -787,6 +874,23 @@
     $display("cycle %0d: %0d one-beat stale streams queued, %0d dropped in all", cycle, count, model.dropped);
   endtask
 
+  // Queue a stream that the block must drop, judged against the waiting data symbol and the data symbol queued behind
+  // it (-1 for none), with one random beat or a copy of another symbol's beats
+  task automatic send_stale_stream(int number, int waiting_number, int queued_number, symbol_record source = null);
+    symbol_record record = new();
+    record.id = (source != null) ? source.id : -1;
+    record.number = number % 16;
+    record.kind = TYPE_DATA0;
+    record.stale = 1;
+    if (source != null) record.dec = source.dec;
+    else record.dec.push_back({next_random(generator_random), next_random(generator_random)});
+    dec_queue.push_back(record);
+    if (model.judge_stream(record.number, waiting_number, queued_number) != STREAM_DROPPED)
+      fail($sformatf("the stale stream numbered %0d is not dropped behind symbol number %0d", number, waiting_number));
+    $display("cycle %0d: stale stream numbered %0d, %0d beats, to be dropped behind symbol number %0d", cycle,
+             record.number, record.dec.size(), waiting_number % 16);
+  endtask
+
   function automatic bit idle();
     return fft_queue.size() == 0 && fft_current == null && dec_queue.size() == 0 &&
            dec_current == null && eq_queue.size() == 0 && tm_queue.size() == 0;
@@ -903,11 +1007,18 @@
   function automatic longint finish_cycles();
     longint most = -1;
     longint done;
+    longint last_beat;
     foreach (records[n]) begin
-      if (records[n].dec_done_cycle >= 0 && records[n].eq_done_cycle >= 0 && records[n].tm_done_cycle >= 0) begin
+      // Count the held beat of a one-beat stream that skips a symbol from the end of the skipped symbol's export, a
+      // few cycles before the next pass takes the beat
+      last_beat = records[n].dec_done_cycle;
+      if (records[n].skipped_before != null && records[n].dec.size() == 1)
+        last_beat = (records[n].skipped_before.eq_done_cycle > records[n].skipped_before.tm_done_cycle)
+                    ? records[n].skipped_before.eq_done_cycle : records[n].skipped_before.tm_done_cycle;
+      if (last_beat >= 0 && records[n].eq_done_cycle >= 0 && records[n].tm_done_cycle >= 0) begin
         done = (records[n].eq_done_cycle > records[n].tm_done_cycle) ? records[n].eq_done_cycle
                                                                       : records[n].tm_done_cycle;
-        if (done - records[n].dec_done_cycle > most) most = done - records[n].dec_done_cycle;
+        if (done - last_beat > most) most = done - last_beat;
       end
     end
     return most;
@@ -1073,6 +1184,7 @@
     int held;
     int stale_batches[3] = '{32, 167, 60};
     int stale_total;
+    symbol_record skipped;
 
     configure(32'h0000_0301, 32'h0000_0003, 32'h0064_0030);
     for (int c = 0; c < CARRIERS; c++) loads[c] = (c < 384) ? 6 + c % 7 : 0;
@@ -1159,9 +1271,162 @@
       check_last($sformatf("after the bank %0d hold", bank));
       check_status($sformatf("after the bank %0d hold", bank));
     end
+
+    // skip a symbol's stream across a bank switch, then send streams as usual
+    // The skipped symbol is masked with no carrier updated, and the next one takes its whole stream, held first beat
+    // included.
+    send_symbol(TYPE_CE);
+    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
+    send_symbol(TYPE_DATA1);
+    repeat (2) send_symbol(TYPE_DATA0);
+    wait_idle();
+    check_last("after a skip");
+    check_status("after a skip");
+
+    // skip past a reserved symbol, which capture drops, into a stream one beat short
+    send_symbol(TYPE_DATA1, BEATS, 0, 0, 20000, -1, 0, 1);
+    send_symbol(TYPE_RESERVED);
+    send_symbol(TYPE_DATA1, BEATS, -1);
+    wait_idle();
+    check_last("after a skip past a reserved symbol");
+    check_status("after a skip past a reserved symbol");
+    clear_status(32'h0000_0006);
+
+    // drop a stale stream while the skipped symbol waits with the next one queued, then skip into a long stream
+    // The stale stream repeats the symbol before the skipped one and waits, as the next stream does, for the next
+    // symbol's capture.
+    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
+    skipped = records[records.size() - 1];
+    send_stale_stream(records[records.size() - 2].number, skipped.number, skipped.number + 1,
+                      records[records.size() - 2]);
+    send_symbol(TYPE_DATA0, BEATS, 2);
+    dec_queue[dec_queue.size() - 2].after_capture = records[records.size() - 1];
+    send_symbol(TYPE_DATA0);
+    wait_idle();
+    check_last("after a stale stream behind a skip");
+    check_status("after a stale stream behind a skip");
+
+    // skip two symbols with one taken between them
+    for (int n = 0; n < 2; n++) begin
+      send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
+      send_symbol(TYPE_DATA0);
+    end
+    wait_idle();
+    check_last("after two skips apart");
+    check_status("after two skips apart");
+    clear_status(32'h0000_0004);
+    check_status("after clearing masked");
     report_finish();
   endtask
 
+  // Reset the core with the FFT and the decoder, and drop every symbol and stream in flight
+  task automatic reset_core(string why);
+    @(negedge clk);
+    rst_n = 0;
+    fft_queue.delete();
+    dec_queue.delete();
+    eq_queue.delete();
+    tm_queue.delete();
+    skipped_record = null;
+    model.reset_tables();
+    status_length = 0;
+    status_masked = 0;
+    $display("cycle %0d: rst_n asserted, %s", cycle, why);
+    repeat (20) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1;
+    stall_expected = 0;
+    repeat (RESET_GUARD_CYCLES) @(posedge clk);
+    wait_tables_cleared();
+    status_cleared = 1;
+    check_status("after the core reset");
+  endtask
+
+  // Send reserved symbols of one beat until the FFT's next number is the one given
+  task automatic align_number(int number);
+    while ((next_id + symbol_base) % 16 != number % 16) send_symbol(TYPE_RESERVED, 1);
+  endtask
+
+  // Skip a data symbol where the block cannot recover, check the stall and free it with rst_n
+  // Three ways: the next data symbol is skipped too, a channel-estimation symbol is queued behind the skipped one, or
+  // the next symbol's stream comes before capture has queued that symbol. In the first two the stream is sent once
+  // the symbol behind the skipped one is queued. The stream is dropped as stale, the skipped symbol waits with both
+  // receive buffers held and the FFT waits, and nothing is decided.
+  task automatic skip_unrecovered(string how);
+    int loads[CARRIERS];
+    symbol_record waiting;
+    symbol_record queued;
+    symbol_record stream;
+    symbol_record held;
+    longint start;
+
+    // settle on loadings that give streams of 12 beats
+    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 1024 && c < 1088) ? 12 : 0;
+    program_loadings(0, loads);
+    send_symbol(TYPE_CE);
+    send_symbol(TYPE_DATA0);
+    wait_idle();
+
+    // number the early stream 0, which the symbol queue also holds after a reset
+    if (how == "stream before capture") align_number(15);
+    $display("cycle %0d: skip with %s, which leaves the block stalled", cycle, how);
+    stall_expected = 1;
+    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1, 1);
+    waiting = records[records.size() - 1];
+    case (how)
+      "two in a row": begin
+        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1, 1);
+        queued = records[records.size() - 1];
+        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1);
+        stream = records[records.size() - 1];
+        held = stream;
+      end
+      "channel estimation between": begin
+        send_symbol(TYPE_CE, BEATS, 0, 0, 20000, -1, 1);
+        queued = records[records.size() - 1];
+        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1);
+        stream = records[records.size() - 1];
+        held = stream;
+      end
+      default: begin
+        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1);
+        queued = records[records.size() - 1];
+        stream = queued;
+        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1, 1);
+        held = records[records.size() - 1];
+      end
+    endcase
+    stream.stale = 1;
+    if (stream != queued) stream.after_capture = queued;
+    if (model.judge_stream(stream.number, waiting.number,
+                           (how == "two in a row") ? queued.number : -1) != STREAM_DROPPED)
+      fail($sformatf("the stream of symbol %0d is not dropped in the model", stream.id));
+
+    // wait until the stream is dropped and both receive buffers are held
+    while (stream.dec_done_cycle < 0 || queued.end_cycle < 0) @(posedge clk);
+    if (how == "stream before capture" && stream.dec_done_cycle > queued.end_cycle)
+      fail($sformatf("the stream of symbol %0d came after its capture", stream.id));
+
+    // a stream with the number of the queued channel-estimation symbol, as one 15 symbols old has, is dropped too
+    if (how == "channel estimation between") begin
+      send_stale_stream(queued.number, waiting.number, -1);
+      while (dec_queue.size() != 0 || dec_current != null) @(posedge clk);
+    end
+
+    // check the stall
+    repeat (4) @(posedge clk);
+    start = cycle;
+    while (cycle - start < STALL_CHECK_CYCLES) begin
+      @(posedge clk);
+      if (fft_ready !== 1'b0) fail($sformatf("fft_ready is not 0 in the stall after a skip with %s", how));
+      if (eq_valid !== 1'b0 || tm_valid !== 1'b0) fail($sformatf("export in the stall after a skip with %s", how));
+    end
+    if (held.start_cycle >= 0) fail($sformatf("symbol %0d was taken in the stall", held.id));
+    reg_check($sformatf("STATUS in the stall after a skip with %s", how), STATUS, status_expected() | 32'h100);
+    check_last($sformatf("in the stall after a skip with %s", how));
+    reset_core($sformatf("which frees the stall after a skip with %s", how));
+  endtask
+
   //--------------------------------------------------------------------------------------------
   // Reset the core alone in mid-traffic
   task automatic run_core_reset();
@@ -1173,6 +1438,7 @@
     symbol_record first_lost;
     symbol_record second_lost;
     int waits;
+    string unrecovered[3] = '{"two in a row", "channel estimation between", "stream before capture"};
 
     configure(32'h0000_0301, 32'h0000_0001, 32'h0190_0030);
     program_notches(101, 7);
@@ -1302,20 +1568,36 @@
     check_status("with the stale streams waiting");
 
     // restore a tone map and send six data symbols behind the two stale streams
+    // The decoder skips the first, so the stale streams are dropped while it waits and the second one's stream then
+    // skips it.
     for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 600 && c < 856) ? 1 + c % 12 : 0;
     program_loadings(0, loads);
     program_notches(97, 5);
     foreach (records[n])
       if (records[n].lost)
-        if (model.take_stream(records[n].number, (next_id + symbol_base) % 16))
-          fail($sformatf("the stream of lost symbol %0d matches the next symbol's number", records[n].id));
-    repeat (6) send_symbol(TYPE_DATA0);
+        if (model.judge_stream(records[n].number, next_id + symbol_base, next_id + symbol_base + 1) != STREAM_DROPPED)
+          fail($sformatf("the stream of lost symbol %0d matches a data symbol's number", records[n].id));
+    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
+    repeat (5) send_symbol(TYPE_DATA0);
     wait_idle();
     sources_reset = 1;
-    check_last("after the stale streams");
-    check_status("after the stale streams");
+    check_last("after the stale streams and a skip");
+    check_status("after the stale streams and a skip");
     window_check(3, 600, 4);
 
+    // skip in ways that the block cannot recover from, each freed by a core reset
+    foreach (unrecovered[n]) skip_unrecovered(unrecovered[n]);
+
+    // skip into a one-beat stream, which is held whole across the start of the next pass
+    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 300 && c < 305) ? 12 : 0;
+    program_loadings(0, loads);
+    send_symbol(TYPE_CE);
+    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
+    repeat (2) send_symbol(TYPE_DATA0);
+    wait_idle();
+    check_last("after a skip into a one-beat stream");
+    check_status("after a skip into a one-beat stream");
+
     // reset the core in scan mode, where rst_n bypasses the synchronizer
     scan_mode = 1;
     @(negedge clk);
@@ -1616,6 +1898,8 @@
     int beats;
     int change;
     logic [31:0] value;
+    bit skips = (seed == 2 || seed == 3);
+    int skip_count = 0;
 
     make_channel(seed);
     noise_amplitude = pick(generator_random, 8, 80);
@@ -1636,6 +1920,12 @@
       else if (roll < 25) send_symbol((roll < 23) ? TYPE_RESERVED : bank, pick(generator_random, 1, BEATS - 1));
       else if (roll < 35) send_symbol(bank, beats, change);
       else if (roll < 45) send_symbol(bank, beats, 0, pick(generator_random, 1, 700), pick(generator_random, 500, 30000));
+      else if (skips && roll >= 85) begin
+        // let the decoder skip a symbol, and send the next one's stream
+        send_symbol(bank, beats, 0, 0, 20000, -1, 0, 1);
+        send_symbol(bank);
+        skip_count++;
+      end
       else send_symbol(bank, beats);
 
       if (step_mode) begin
@@ -1666,6 +1956,7 @@
     wait_idle();
     check_last("at the end");
     check_status("at the end");
+    if (skips) $display("cycle %0d: %0d symbols skipped by the decoder", cycle, skip_count);
   endtask
 
   //--------------------------------------------------------------------------------------------
@@ -1712,6 +2003,8 @@
 
     wait_idle();
     check_quiet(16);
+    $display("fft_ready held at 0 for at most %0d of the block's own cycles, at cycle %0d, bound %0d, longest span %0d",
+             fft_ready_low_most, fft_ready_low_cycle, FFT_READY_LIMIT, fft_ready_span_most);
     if (records.size() == 0 && test_name != "") fail("no symbol was sent");
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
