--- a/rtl/update_control.sv
+++ b/rtl/update_control.sv
@@ -43,6 +43,8 @@
   output logic                          pass_data,
   output logic                          pass_ce,
   output logic [3:0]                    pass_symbol,
+  output logic [3:0]                    next_symbol,
+  output logic                          next_data,
   output logic [11:0]                   window_carrier,
   output logic [2*LANES:0][3:0]         window_loading,
   output logic [2*LANES:0]              window_available,
@@ -140,6 +142,10 @@
   end
 
   assign pass_data = pass_active & ~pass_type[1];
+
+  // Name the data symbol queued behind the pass, for a stream that skips the pass's symbol (release 2.1)
+  assign next_symbol = queue_symbol[0];
+  assign next_data = (queue_count != 2'd0) & ~queue_type[0][1];
   assign pass_ce = pass_active & pass_type[1];
   assign pass_bank[0] = pass_active & (pass_type == 2'd0);
   assign pass_bank[1] = pass_active & (pass_type == 2'd1);
--- a/rtl/decision_remapper.sv
+++ b/rtl/decision_remapper.sv
@@ -19,6 +19,8 @@
   input  logic                          pass_data,
   input  logic                          pass_ce,
   input  logic [3:0]                    pass_symbol,
+  input  logic [3:0]                    next_symbol,
+  input  logic                          next_data,
   input  logic [11:0]                   window_carrier,
   input  logic [2*LANES:0][3:0]         window_loading,
   input  logic [2*LANES:0]              window_available,
@@ -31,7 +33,8 @@
   output logic [LANES-1:0][6:0]         group_x_q,
   output logic [10:0]                   group_start,
   output logic                          length_error,
-  output logic                          stream_dropped
+  output logic                          stream_dropped,
+  output logic                          skipped
 );
 
   localparam int WINDOW = 2 * LANES + 1;
@@ -59,7 +62,11 @@
   logic [3:0]        beat_symbol;
   logic              beat_first;
   logic              stream_start;
+  logic              number_differs;
+  logic              follows_next;
   logic              stale;
+  logic              skip;
+  logic              pass_restart;
   logic [6:0]        read_position;
   logic [6:0]        position_after;
   logic              beat_seen;
@@ -101,7 +108,7 @@
   // Decide what the window can give this cycle
   // Each running sum of loadings is its own adder tree, which keeps the window shallow.
   assign uses_bits = pass_data & ~short_seen;
-  assign extract_enable = ((pass_data & ~dropping & ~stale) | pass_ce) & ~pass_done;
+  assign extract_enable = ((pass_data & ~dropping & ~number_differs) | pass_ce) & ~pass_done;
   assign bits_available = 7'd75 - read_position;
 
   always_comb begin
@@ -193,39 +200,71 @@
   // Judge the stream by its number in the cycle after its first beat
   // The number is compared from registers, so that dec_symbol goes straight from its pin to a flop. No carrier is
   // taken in that cycle, and a stale beat is undone by returning to the state of a fresh pass.
-  assign stale = beat_first & (beat_symbol != pass_symbol);
+  assign number_differs = beat_first & (beat_symbol != pass_symbol);
+  assign follows_next = next_data & (beat_symbol == next_symbol);
+  assign stale = number_differs & ~follows_next;
+
+  // Skip the waiting symbol when the stream belongs to the data symbol queued behind it (release 2.1)
+  // The pass then runs out without bits and is masked, and its first beat stays loaded for the next pass.
+  assign skip = number_differs & follows_next;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skipped <= 1'b0;
+    end else if (skip) begin
+      skipped <= 1'b1;
+    end else if (pass_start) begin
+      skipped <= 1'b0;
+    end
+  end
+
+  // Track the bit position, keeping a held beat across the start of the next pass
+  assign pass_restart = pass_start & ~skipped;
 
-  // Track the bit position and the length rules
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_position <= 7'd75;
       beat_seen <= 1'b0;
       beat_last <= 1'b0;
-      short_seen <= 1'b0;
-      pass_done <= 1'b0;
-      length_error <= 1'b0;
-    end else if (pass_start) begin
+    end else if (pass_restart) begin
       read_position <= 7'd75;
       beat_seen <= 1'b0;
       beat_last <= 1'b0;
+    end else if (beat_load) begin
+      read_position <= position_after - 7'd64;
+      beat_seen <= 1'b1;
+      beat_last <= dec_last;
+    end else if (stale) begin
+      read_position <= 7'd75;
+      beat_seen <= 1'b0;
+      beat_last <= 1'b0;
+    end else begin
+      read_position <= position_after;
+    end
+  end
+
+  // Take no more bits after a short stream or a skip
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       short_seen <= 1'b0;
+    end else if (skip) begin
+      short_seen <= 1'b1;
+    end else if (pass_start) begin
+      short_seen <= 1'b0;
+    end else if (short_now) begin
+      short_seen <= 1'b1;
+    end
+  end
+
+  // Apply the length rules
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_done <= 1'b0;
+      length_error <= 1'b0;
+    end else if (pass_start) begin
       pass_done <= 1'b0;
       length_error <= 1'b0;
     end else begin
-      if (beat_load) begin
-        read_position <= position_after - 7'd64;
-        beat_seen <= 1'b1;
-        beat_last <= dec_last;
-      end else if (stale) begin
-        read_position <= 7'd75;
-        beat_seen <= 1'b0;
-        beat_last <= 1'b0;
-      end else begin
-        read_position <= position_after;
-      end
-      if (short_now) begin
-        short_seen <= 1'b1;
-      end
       if (last_taken) begin
         pass_done <= 1'b1;
       end
@@ -375,7 +414,7 @@
       beat_carriers <= '0;
       last_extraction_age <= 12'd2;
       beat_held <= 1'b0;
-    end else if (stale) begin
+    end else if (number_differs) begin
       beat_open <= 1'b0;
     end else if (beat_open) begin
       beat_open <= ~beat_finishing;
@@ -400,6 +439,10 @@
   first_beat_fresh: assert property (@(posedge clk) disable iff (!rst_n)
     !(beat_load && stream_start) || ((read_position == 7'd75) && !beat_seen && !short_seen && pass_data));
   stale_before_any_bit: assert property (@(posedge clk) disable iff (!rst_n)
-    !stale || (pass_data && !pass_done && !dropping && !beat_load && (take == '0)));
+    !number_differs || (pass_data && !pass_done && !dropping && !beat_load && (take == '0)));
+  skip_only_with_next: assert property (@(posedge clk) disable iff (!rst_n)
+    !skip || (next_data && !skipped && !pass_start));
+  held_beat_kept: assert property (@(posedge clk) disable iff (!rst_n)
+    !(pass_start && skipped) || (beat_seen && (read_position == 7'd11) && !beat_load));
 
 endmodule
--- a/rtl/impulse_detector.sv
+++ b/rtl/impulse_detector.sv
@@ -9,6 +9,7 @@
   input  logic [LANES-1:0] lane_flag,
   input  logic [LANES-1:0] lane_last,
   input  logic             length_error,
+  input  logic             skipped,
   input  logic [11:0]      cfg_count_limit,
   output logic             decided,
   output logic             masked,
@@ -47,7 +48,7 @@
       decided <= pass_end;
       if (pass_end) begin
         tally <= '0;
-        masked <= length_error || (total > cfg_count_limit);
+        masked <= length_error || skipped || (total > cfg_count_limit);
         count <= total;
       end else begin
         tally <= total;
--- a/rtl/channel_estimator.sv
+++ b/rtl/channel_estimator.sv
@@ -150,6 +150,9 @@
   logic [10:0]            group_start;
   logic                   length_error;
   logic                   stream_dropped;
+  logic                   skipped;
+  logic [3:0]             next_symbol;
+  logic                   next_data;
 
   decision_remapper #(
     .LANES(LANES)
@@ -166,6 +169,8 @@
     .pass_data       (pass_data),
     .pass_ce         (pass_ce),
     .pass_symbol     (pass_symbol),
+    .next_symbol     (next_symbol),
+    .next_data       (next_data),
     .window_carrier  (window_carrier),
     .window_loading  (window_loading),
     .window_available(window_available),
@@ -176,7 +181,8 @@
     .group_x_q       (group_x_q),
     .group_start     (group_start),
     .length_error    (length_error),
-    .stream_dropped  (stream_dropped)
+    .stream_dropped  (stream_dropped),
+    .skipped         (skipped)
   );
 
   // Update control
@@ -259,6 +265,8 @@
     .pass_data       (pass_data),
     .pass_ce         (pass_ce),
     .pass_symbol     (pass_symbol),
+    .next_symbol     (next_symbol),
+    .next_data       (next_data),
     .window_carrier  (window_carrier),
     .window_loading  (window_loading),
     .window_available(window_available),
@@ -331,6 +339,7 @@
     .lane_flag      (lane_out_flag),
     .lane_last      (lane_out_last),
     .length_error   (length_error),
+    .skipped        (skipped),
     .cfg_count_limit(cfg_count_limit),
     .decided        (decided),
     .masked         (masked),
