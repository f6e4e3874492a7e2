// Core register file

module core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Commands from the crossing
  input  logic        command_valid,
  input  logic [3:0]  command_code,
  input  logic [31:0] command_data,
  input  logic [12:0] command_window,
  output logic        command_done,
  output logic [31:0] command_result,
  output logic        replay_wanted,

  // Configuration
  output logic [3:0]  cfg_ce_shift,
  output logic [3:0]  cfg_data_shift,
  output logic [3:0]  cfg_var_shift,
  output logic [7:0]  cfg_k,
  output logic [11:0] cfg_count_limit,
  output logic        replay_done,

  // Core state
  input  logic        sweep_done,
  input  logic        symbol_decided,
  input  logic        symbol_masked,
  input  logic        symbol_length_error,
  input  logic [11:0] symbol_count,
  input  logic        stream_dropped,
  input  logic        bank0_busy,
  input  logic        bank1_busy,

  // Window on u_tone
  output logic        win_tone_req,
  output logic        win_tone_write,
  output logic [8:0]  win_tone_addr,
  output logic [63:0] win_tone_wdata,
  output logic [63:0] win_tone_wmask,
  input  logic        win_tone_grant,
  input  logic [63:0] tone_rdata,

  // Window on u_var
  output logic        win_var_req,
  output logic        win_var_write,
  output logic [8:0]  win_var_addr,
  output logic [63:0] win_var_wdata,
  output logic [63:0] win_var_wmask,
  input  logic        win_var_grant,
  input  logic [63:0] var_rdata
);

  localparam logic [3:0] CODE_EST_STEP     = 4'd0;
  localparam logic [3:0] CODE_VAR_STEP     = 4'd1;
  localparam logic [3:0] CODE_IMPULSE      = 4'd2;
  localparam logic [3:0] CODE_REPLAY_END   = 4'd3;
  localparam logic [3:0] CODE_STATUS_READ  = 4'd4;
  localparam logic [3:0] CODE_STATUS_CLEAR = 4'd5;
  localparam logic [3:0] CODE_LAST_READ    = 4'd6;
  localparam logic [3:0] CODE_WINDOW_READ  = 4'd7;
  localparam logic [3:0] CODE_WINDOW_WRITE = 4'd8;

  localparam logic [1:0] FIELD_BANK0 = 2'd0;
  localparam logic [1:0] FIELD_BANK1 = 2'd1;
  localparam logic [1:0] FIELD_NOTCH = 2'd2;
  localparam logic [1:0] FIELD_SNR   = 2'd3;

  logic        write_est_step;
  logic        write_var_step;
  logic        write_impulse;
  logic        replay_end;
  logic        replay_accept;
  logic        status_clear;
  logic        clk_impulse;

  logic        length_error;
  logic        masked;
  logic [11:0] last_count;
  logic        last_masked;
  logic [7:0]  decided_count;
  logic [7:0]  dropped_count;
  logic [7:0]  masked_count;

  logic [1:0]  window_field;
  logic [1:0]  window_lane;
  logic        window_on_var;
  logic        window_read;
  logic        window_write;
  logic        window_issue;
  logic        window_granted;
  logic [1:0]  read_stage;
  logic [15:0] lane_mask;
  logic [15:0] tone_word;
  logic        notch_bit;
  logic        unused_data;
  logic [31:0] window_value;

  // Decode the command
  assign write_est_step = command_valid & (command_code == CODE_EST_STEP);
  assign write_var_step = command_valid & (command_code == CODE_VAR_STEP);
  assign write_impulse  = command_valid & (command_code == CODE_IMPULSE);
  assign replay_end     = command_valid & (command_code == CODE_REPLAY_END);
  assign status_clear   = command_valid & (command_code == CODE_STATUS_CLEAR);

  assign unused_data = ^{command_data[31:28], command_data[15:12]};

  assign window_field  = command_window[12:11];
  assign window_lane   = command_window[1:0];
  assign window_on_var = (window_field == FIELD_NOTCH);
  assign window_read   = command_valid & (command_code == CODE_WINDOW_READ);
  assign window_write  = command_valid & (command_code == CODE_WINDOW_WRITE) & (window_field != FIELD_SNR);

  // Take the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ce_shift   <= 4'd2;
      cfg_data_shift <= 4'd4;
      cfg_var_shift  <= 4'd3;
    end else begin
      if (write_est_step) begin
        cfg_ce_shift   <= command_data[3:0];
        cfg_data_shift <= command_data[11:8];
      end
      if (write_var_step) begin
        cfg_var_shift <= command_data[3:0];
      end
    end
  end

  // Open the gate during reset as well, so that a two-state simulator, which sees no reset edge at time zero, still loads the reset value
  clock_gate u_cg_impulse (
    .clk        (clk),
    .enable     (write_impulse | ~rst_n),
    .test_enable(scan_en),
    .gclk       (clk_impulse)
  );

  always_ff @(posedge clk_impulse or negedge rst_n) begin
    if (!rst_n) begin
      cfg_k           <= 8'h40;
      cfg_count_limit <= 12'h800;
    end else begin
      cfg_k           <= command_data[7:0];
      cfg_count_limit <= command_data[27:16];
    end
  end

  // End the replay once the sweep is over
  // An end command that arrives during the sweep is stale and is ignored. Bit 0 of the result tells the APB side whether the end was taken.
  assign replay_accept = replay_end & sweep_done & ~replay_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_done   <= 1'b0;
      replay_wanted <= 1'b0;
    end else begin
      replay_done   <= replay_done | replay_accept;
      replay_wanted <= sweep_done & ~replay_done & ~replay_accept;
    end
  end

  // Record the sticky status, the last symbol, the dropped streams and the masked symbols
  // A set in the same cycle as a clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_error  <= 1'b0;
      masked        <= 1'b0;
      last_count    <= 12'd0;
      last_masked   <= 1'b0;
      decided_count <= 8'd0;
      dropped_count <= 8'd0;
      masked_count  <= 8'd0;
    end else begin
      if (stream_dropped) begin
        dropped_count <= dropped_count + 8'd1;
      end
      length_error <= (length_error & ~(status_clear & command_data[1])) | (symbol_decided & symbol_length_error);
      masked       <= (masked & ~(status_clear & command_data[2])) | (symbol_decided & symbol_masked);
      if (symbol_decided & symbol_masked) begin
        masked_count <= masked_count + 8'd1;
      end
      if (symbol_decided) begin
        last_count    <= symbol_count;
        last_masked   <= symbol_masked;
        decided_count <= decided_count + 8'd1;
      end
    end
  end

  // Request the window field until granted
  assign window_issue   = (window_read | window_write) & (read_stage == 2'b00);
  assign window_granted = (win_tone_req & win_tone_grant) | (win_var_req & win_var_grant);

  assign lane_mask = (window_field == FIELD_BANK0) ? 16'h0F00 :
                     (window_field == FIELD_BANK1) ? 16'hF000 :
                     16'h8000;

  assign win_tone_req   = window_issue & ~window_on_var;
  assign win_tone_write = window_write;
  assign win_tone_addr  = command_window[10:2];
  assign win_tone_wdata = {4{command_data[3:0], command_data[3:0], 8'h00}};
  assign win_tone_wmask = {48'd0, lane_mask} << {window_lane, 4'd0};

  assign win_var_req   = window_issue & window_on_var;
  assign win_var_write = window_write;
  assign win_var_addr  = command_window[10:2];
  assign win_var_wdata = {4{command_data[0], 15'd0}};
  assign win_var_wmask = {48'd0, lane_mask} << {window_lane, 4'd0};

  // Wait two cycles for the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 2'b00;
    end else begin
      read_stage <= {read_stage[0], window_granted & window_read};
    end
  end

  // Pick the field from the registered read data
  assign tone_word = tone_rdata[{window_lane, 4'd0} +: 16];
  assign notch_bit = var_rdata[{window_lane, 4'd15}];

  always_comb begin
    case (window_field)
      FIELD_BANK0: window_value = {28'd0, tone_word[11:8]};
      FIELD_BANK1: window_value = {28'd0, tone_word[15:12]};
      FIELD_NOTCH: window_value = {31'd0, notch_bit};
      default:     window_value = {24'd0, tone_word[7:0]};
    endcase
  end

  // Answer the command
  always_comb begin
    if (window_read) begin
      command_done = read_stage[1];
    end else if (window_write) begin
      command_done = window_granted;
    end else begin
      command_done = command_valid;
    end
  end

  always_comb begin
    case (command_code)
      CODE_REPLAY_END:  command_result = {31'd0, replay_accept};
      CODE_STATUS_READ: command_result = {masked_count, dropped_count, 6'd0, bank1_busy, bank0_busy, 5'd0, masked, length_error, 1'b0};
      CODE_LAST_READ:   command_result = {decided_count, 7'd0, last_masked, 4'd0, last_count};
      CODE_WINDOW_READ: command_result = window_value;
      default:          command_result = 32'd0;
    endcase
  end

  // Check the window side
  assert property (@(posedge clk) !win_tone_req || ~win_var_req);
  assert property (@(posedge clk) !read_stage[1] || window_read);

endmodule
