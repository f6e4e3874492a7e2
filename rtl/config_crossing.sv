// Register access crossing

module config_crossing (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB clock side
  input  logic        request_launch,
  input  logic [3:0]  request_code,
  input  logic [31:0] request_data,
  input  logic [12:0] request_window,
  input  logic        request_cancel,
  output logic        request_pending,
  output logic        request_done,
  output logic        request_free,
  output logic [31:0] request_result,
  output logic        core_busy,
  output logic        core_up,
  output logic        core_waiting,
  output logic        core_ready,

  // Core clock side
  output logic        command_valid,
  output logic [3:0]  command_code,
  output logic [31:0] command_data,
  output logic [12:0] command_window,
  input  logic        command_done,
  input  logic [31:0] command_result,
  input  logic        replay_wanted,
  input  logic        replay_done
);

  logic        acknowledge_seen;
  logic        pclk_held;
  logic [3:0]  held_code;
  logic [31:0] held_data;
  logic [12:0] held_window;

  logic        request_seen;
  logic        acknowledge;
  logic        pending;
  logic        busy;
  logic        running;
  logic [3:0]  settle_count;
  logic        copy;
  logic        clk_copy;
  logic        clk_result;
  logic [31:0] result;

  // Raise the request, drop it on acknowledge or cancel
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request_pending <= 1'b0;
    end else if (request_launch) begin
      request_pending <= 1'b1;
    end else if (request_done || request_cancel) begin
      request_pending <= 1'b0;
    end
  end

  assign request_done = request_pending & acknowledge_seen;
  assign request_free = ~request_pending & ~acknowledge_seen;

  // Hold the command for the core
  // These registers have no reset, so that a command cut by presetn stays intact while the core may still copy it.
  clock_gate u_cg_held (
    .clk        (pclk),
    .enable     (request_launch),
    .test_enable(scan_en),
    .gclk       (pclk_held)
  );

  always_ff @(posedge pclk_held) begin
    held_code   <= request_code;
    held_data   <= request_data;
    held_window <= request_window;
  end

  // Bring the core levels to pclk
  sync_cell u_sync_acknowledge (.clk(pclk), .rst_n(presetn), .d(acknowledge),   .q(acknowledge_seen));
  sync_cell u_sync_busy        (.clk(pclk), .rst_n(presetn), .d(busy),          .q(core_busy));
  sync_cell u_sync_running     (.clk(pclk), .rst_n(presetn), .d(running),       .q(core_up));
  sync_cell u_sync_waiting     (.clk(pclk), .rst_n(presetn), .d(replay_wanted), .q(core_waiting));
  sync_cell u_sync_ready       (.clk(pclk), .rst_n(presetn), .d(replay_done),   .q(core_ready));

  // Bring the request to clk
  sync_cell u_sync_request (.clk(clk), .rst_n(rst_n), .d(request_pending), .q(request_seen));

  // Report the core as up only 16 cycles after its reset
  // The stretch lets the APB side see every core reset and cancel its request before the core takes commands again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
      running      <= 1'b0;
    end else begin
      if (!running) begin
        settle_count <= settle_count + 4'd1;
      end
      running <= running | (settle_count == 4'd15);
    end
  end

  // Copy a new command once
  assign copy = request_seen & running & ~acknowledge & ~pending;

  clock_gate u_cg_copy (
    .clk        (clk),
    .enable     (copy),
    .test_enable(scan_en),
    .gclk       (clk_copy)
  );

  always_ff @(posedge clk_copy or negedge rst_n) begin
    if (!rst_n) begin
      command_code   <= 4'd0;
      command_data   <= 32'd0;
      command_window <= 13'd0;
    end else begin
      command_code   <= held_code;
      command_data   <= held_data;
      command_window <= held_window;
    end
  end

  // Track the command and answer it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      acknowledge <= 1'b0;
      busy        <= 1'b0;
    end else begin
      pending     <= copy | (pending & ~command_done);
      acknowledge <= (command_done | acknowledge) & request_seen;
      busy        <= request_seen | pending | acknowledge;
    end
  end

  assign command_valid = pending;

  // Keep the result for the APB side
  // The register has no reset, because the APB side may sample it while a core reset arrives.
  clock_gate u_cg_result (
    .clk        (clk),
    .enable     (command_done),
    .test_enable(scan_en),
    .gclk       (clk_result)
  );

  always_ff @(posedge clk_result) begin
    result <= command_result;
  end

  assign request_result = result;

  // Check the handshake
  assert property (@(posedge clk) !command_done || pending);
  assert property (@(posedge pclk) !request_launch || request_free);

endmodule
