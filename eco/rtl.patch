diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index ad4e9a3..b153ce0 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -80,6 +80,7 @@ module core_registers (
   logic        last_masked;
   logic [7:0]  decided_count;
   logic [7:0]  dropped_count;
+  logic [7:0]  masked_count;
 
   logic [1:0]  window_field;
   logic [1:0]  window_lane;
@@ -159,7 +160,7 @@ module core_registers (
     end
   end
 
-  // Record the sticky status, the last symbol and the dropped streams
+  // Record the sticky status, the last symbol, the dropped streams and the masked symbols
   // A set in the same cycle as a clear wins.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -169,12 +170,16 @@ module core_registers (
       last_masked   <= 1'b0;
       decided_count <= 8'd0;
       dropped_count <= 8'd0;
+      masked_count  <= 8'd0;
     end else begin
       if (stream_dropped) begin
         dropped_count <= dropped_count + 8'd1;
       end
       length_error <= (length_error & ~(status_clear & command_data[1])) | (symbol_decided & symbol_length_error);
       masked       <= (masked & ~(status_clear & command_data[2])) | (symbol_decided & symbol_masked);
+      if (symbol_decided & symbol_masked) begin
+        masked_count <= masked_count + 8'd1;
+      end
       if (symbol_decided) begin
         last_count    <= symbol_count;
         last_masked   <= symbol_masked;
@@ -239,7 +244,7 @@ module core_registers (
   always_comb begin
     case (command_code)
       CODE_REPLAY_END:  command_result = {31'd0, replay_accept};
-      CODE_STATUS_READ: command_result = {8'd0, dropped_count, 6'd0, bank1_busy, bank0_busy, 5'd0, masked, length_error, 1'b0};
+      CODE_STATUS_READ: command_result = {masked_count, dropped_count, 6'd0, bank1_busy, bank0_busy, 5'd0, masked, length_error, 1'b0};
       CODE_LAST_READ:   command_result = {decided_count, 7'd0, last_masked, 4'd0, last_count};
       CODE_WINDOW_READ: command_result = window_value;
       default:          command_result = 32'd0;
