// APB register file

module apb_registers (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // APB slave
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing into the core
  output logic        request_launch,
  output logic [3:0]  request_code,
  output logic [31:0] request_data,
  output logic [12:0] request_window,
  output logic        request_cancel,
  input  logic        request_pending,
  input  logic        request_done,
  input  logic        request_free,
  input  logic [31:0] request_result,
  input  logic        core_busy,
  input  logic        core_up,
  input  logic        core_waiting,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4345_0100;

  localparam logic [3:0] CODE_EST_STEP     = 4'd0;
  localparam logic [3:0] CODE_VAR_STEP     = 4'd1;
  localparam logic [3:0] CODE_IMPULSE      = 4'd2;
  localparam logic [3:0] CODE_REPLAY_END   = 4'd3;
  localparam logic [3:0] CODE_STATUS_READ  = 4'd4;
  localparam logic [3:0] CODE_STATUS_CLEAR = 4'd5;
  localparam logic [3:0] CODE_LAST_READ    = 4'd6;
  localparam logic [3:0] CODE_WINDOW_READ  = 4'd7;
  localparam logic [3:0] CODE_WINDOW_WRITE = 4'd8;

  localparam logic [2:0] QUIET_CYCLES = 3'd6;

  logic        access;
  logic        in_map;
  logic [2:0]  index;
  logic        select_id;
  logic        select_est_step;
  logic        select_var_step;
  logic        select_impulse;
  logic        select_status;
  logic        select_last;
  logic        select_win_addr;
  logic        select_win_data;
  logic        config_write;
  logic        window_refused;
  logic        core_access;
  logic        local_access;
  logic        local_error;
  logic [31:0] local_rdata;

  logic [3:0]  ce_shift;
  logic [3:0]  data_shift;
  logic [3:0]  var_shift;
  logic [7:0]  impulse_k;
  logic [11:0] count_limit;
  logic [10:0] window_carrier;
  logic [1:0]  window_field;
  logic        tables_cleared;
  logic        pclk_impulse;

  logic        drain;
  logic [2:0]  quiet_count;
  logic        resync_needed;
  logic        replay_active;
  logic [1:0]  replay_step;
  logic [1:0]  step_now;
  logic        replay_request;
  logic        launch_open;
  logic        core_open;
  logic        replay_launch;
  logic        config_local;
  logic        config_launch;
  logic        config_accept;
  logic        core_launch;
  logic        core_refused;
  logic        abort;
  logic        access_launched;
  logic        access_done;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        pclk_response;
  logic [31:0] est_step_value;
  logic [31:0] var_step_value;
  logic [31:0] impulse_value;
  logic        unused_byte_address;

  // Decode the access
  assign access = apb_psel & apb_penable;
  assign in_map = (apb_paddr[11:5] == 7'd0);
  assign index  = apb_paddr[4:2];

  assign unused_byte_address = ^apb_paddr[1:0];

  assign select_id       = in_map & (index == 3'd0);
  assign select_est_step = in_map & (index == 3'd1);
  assign select_var_step = in_map & (index == 3'd2);
  assign select_impulse  = in_map & (index == 3'd3);
  assign select_status   = in_map & (index == 3'd4);
  assign select_last     = in_map & (index == 3'd5);
  assign select_win_addr = in_map & (index == 3'd6);
  assign select_win_data = in_map & (index == 3'd7);

  assign config_write   = apb_pwrite & (select_est_step | select_var_step | select_impulse);
  assign window_refused = select_win_data & apb_pwrite & (window_field == 2'd3);
  assign core_access    = select_status | (select_last & ~apb_pwrite) | (select_win_data & ~window_refused);
  assign local_access   = ~core_access & ~config_write;
  assign local_error    = ~in_map | window_refused;

  // Assemble the register words
  assign est_step_value = {20'd0, data_shift, 4'd0, ce_shift};
  assign var_step_value = {28'd0, var_shift};
  assign impulse_value  = {4'd0, count_limit, 8'd0, impulse_k};

  always_comb begin
    local_rdata = 32'd0;
    if (select_id) begin
      local_rdata = ID_VALUE;
    end
    if (select_est_step) begin
      local_rdata = est_step_value;
    end
    if (select_var_step) begin
      local_rdata = var_step_value;
    end
    if (select_impulse) begin
      local_rdata = impulse_value;
    end
    if (select_win_addr) begin
      local_rdata = {18'd0, window_field, 1'b0, window_carrier};
    end
  end

  // Choose what goes to the core next
  // A configuration write completes without a request while a replay is still to come, because the replay carries the new value.
  // In the cycle where the replay starts, the write waits, so that its value is not lost behind a step already sent.
  assign replay_request = core_waiting | (resync_needed & core_ready);
  assign launch_open    = request_free & ~drain;
  assign core_open      = launch_open & core_up & core_ready & ~replay_active & ~replay_request;
  assign replay_launch  = launch_open & (replay_active | replay_request);
  assign config_local   = ~replay_active & ~replay_launch & (~core_up | ~core_ready | resync_needed);
  assign config_launch  = access & config_write & ~config_local & core_open;
  assign config_accept  = access & config_write & ~drain & (config_local | config_launch);
  assign core_launch    = access & core_access & ~access_launched & ~response_valid & core_open;
  assign core_refused   = access & core_access & ~access_launched & ~response_valid & ~drain & ~core_up;
  assign abort          = request_pending & ~request_done & ~core_up;
  assign access_done    = request_done & access_launched;

  assign request_launch = replay_launch | config_launch | core_launch;
  assign request_cancel = abort;
  assign step_now       = replay_active ? replay_step : 2'd0;

  always_comb begin
    request_code   = CODE_REPLAY_END;
    request_data   = 32'd0;
    request_window = {window_field, window_carrier};
    if (replay_launch) begin
      case (step_now)
        2'd0: begin
          request_code = CODE_EST_STEP;
          request_data = est_step_value;
        end
        2'd1: begin
          request_code = CODE_VAR_STEP;
          request_data = var_step_value;
        end
        2'd2: begin
          request_code = CODE_IMPULSE;
          request_data = impulse_value;
        end
        default: begin
          request_code = CODE_REPLAY_END;
        end
      endcase
    end else begin
      request_data = apb_pwdata;
      if (select_est_step) begin
        request_code = CODE_EST_STEP;
        request_data = {20'd0, apb_pwdata[11:8], 4'd0, apb_pwdata[3:0]};
      end
      if (select_var_step) begin
        request_code = CODE_VAR_STEP;
        request_data = {28'd0, apb_pwdata[3:0]};
      end
      if (select_impulse) begin
        request_code = CODE_IMPULSE;
        request_data = {4'd0, apb_pwdata[27:16], 8'd0, apb_pwdata[7:0]};
      end
      if (select_status) begin
        request_code = apb_pwrite ? CODE_STATUS_CLEAR : CODE_STATUS_READ;
      end
      if (select_last) begin
        request_code = CODE_LAST_READ;
      end
      if (select_win_data) begin
        request_code = apb_pwrite ? CODE_WINDOW_WRITE : CODE_WINDOW_READ;
      end
    end
  end

  // Store the configuration
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ce_shift   <= 4'd2;
      data_shift <= 4'd4;
      var_shift  <= 4'd3;
    end else if (config_accept) begin
      if (select_est_step) begin
        ce_shift   <= apb_pwdata[3:0];
        data_shift <= apb_pwdata[11:8];
      end
      if (select_var_step) begin
        var_shift <= apb_pwdata[3:0];
      end
    end
  end

  // Open the gate during reset as well, so that a two-state simulator, which sees no reset edge at time zero, still loads the reset value
  clock_gate u_cg_impulse (
    .clk        (pclk),
    .enable     ((config_accept & select_impulse) | ~presetn),
    .test_enable(scan_en),
    .gclk       (pclk_impulse)
  );

  always_ff @(posedge pclk_impulse or negedge presetn) begin
    if (!presetn) begin
      impulse_k   <= 8'h40;
      count_limit <= 12'h800;
    end else begin
      impulse_k   <= apb_pwdata[7:0];
      count_limit <= apb_pwdata[27:16];
    end
  end

  // Step the window address after every window access
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      window_carrier <= 11'd0;
      window_field   <= 2'd0;
    end else if (access & select_win_addr & apb_pwrite & ~drain) begin
      window_carrier <= apb_pwdata[10:0];
      window_field   <= apb_pwdata[13:12];
    end else if (access_done & select_win_data) begin
      window_carrier <= window_carrier + 11'd1;
    end
  end

  // Set tables_cleared when the core took the end of its replay
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      tables_cleared <= 1'b0;
    end else if (request_done & replay_active & (replay_step == 2'd3) & request_result[0]) begin
      tables_cleared <= 1'b1;
    end else if (access_done & select_status & apb_pwrite & apb_pwdata[0]) begin
      tables_cleared <= 1'b0;
    end
  end

  // Drain the core after presetn or a cancelled request
  // The quiet cycles cover a request that was cut so early that the core shows it as busy only later.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      drain       <= 1'b1;
      quiet_count <= 3'd0;
    end else if (abort) begin
      drain       <= 1'b1;
      quiet_count <= 3'd0;
    end else if (drain) begin
      if (core_busy | ~request_free) begin
        quiet_count <= 3'd0;
      end else if (quiet_count == QUIET_CYCLES - 3'd1) begin
        drain <= 1'b0;
      end else begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  // Step through the replay
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      resync_needed <= 1'b1;
      replay_active <= 1'b0;
      replay_step   <= 2'd0;
    end else if (abort) begin
      replay_active <= 1'b0;
      replay_step   <= 2'd0;
    end else begin
      if (replay_launch) begin
        resync_needed <= 1'b0;
        replay_active <= 1'b1;
      end
      if (request_done & replay_active) begin
        replay_step <= replay_step + 2'd1;
        if (replay_step == 2'd3) begin
          replay_active <= 1'b0;
        end
      end
    end
  end

  // Answer core accesses
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      access_launched <= 1'b0;
      response_valid  <= 1'b0;
      response_error  <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      if (core_launch) begin
        access_launched <= 1'b1;
      end
      if (access_done | (abort & access_launched)) begin
        access_launched <= 1'b0;
        response_valid  <= 1'b1;
        response_error  <= ~request_done;
      end
    end
  end

  clock_gate u_cg_response (
    .clk        (pclk),
    .enable     (access_done | abort),
    .test_enable(scan_en),
    .gclk       (pclk_response)
  );

  always_ff @(posedge pclk_response or negedge presetn) begin
    if (!presetn) begin
      response_data <= 32'd0;
    end else if (!request_done) begin
      response_data <= 32'd0;
    end else if (select_status & ~apb_pwrite) begin
      response_data <= request_result | {31'd0, tables_cleared};
    end else begin
      response_data <= request_result;
    end
  end

  // Drive the APB response
  always_comb begin
    apb_pready  = response_valid;
    apb_pslverr = response_valid & response_error;
    apb_prdata  = response_data;
    if (!response_valid && access && !drain) begin
      if (local_access) begin
        apb_pready  = 1'b1;
        apb_pslverr = local_error;
        apb_prdata  = local_rdata;
      end else if (config_write) begin
        apb_pready  = config_accept;
        apb_pslverr = 1'b0;
        apb_prdata  = 32'd0;
      end else begin
        apb_pready  = core_refused;
        apb_pslverr = core_refused;
        apb_prdata  = 32'd0;
      end
    end
  end

  // Check the APB side
  assert property (@(posedge pclk) !request_launch || ~drain);
  assert property (@(posedge pclk) !access_launched || access);

endmodule
