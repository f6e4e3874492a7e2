// Rules of a pass, proven over the update path

// Update control, the remapper, the lanes and the impulse detector run from reset with every other input free.
module pass_drain #(
  parameter int LANES = 2
) (
  input  logic                   rst_n,
  input  logic                   sweep_done,
  input  logic                   symbol_captured,
  input  logic                   captured_buffer,
  input  logic [1:0]             captured_type,
  input  logic [3:0]             captured_symbol,
  input  logic [1:0]             buffer_full,
  input  logic [9:0]             state_quads,
  input  logic                   decision_pending,
  input  logic                   read_grant,
  input  logic [63:0]            rx0_rdata,
  input  logic [63:0]            rx1_rdata,
  input  logic [63:0]            rx2_rdata,
  input  logic [63:0]            rx3_rdata,
  input  logic [63:0]            est0_rdata,
  input  logic [63:0]            est1_rdata,
  input  logic [63:0]            var_rdata,
  input  logic [63:0]            tone_rdata,
  input  logic                   dec_valid,
  input  logic [63:0]            dec_bits,
  input  logic                   dec_last,
  input  logic [3:0]             dec_symbol,
  input  logic [3:0]             cfg_ce_shift,
  input  logic [3:0]             cfg_data_shift,
  input  logic [3:0]             cfg_var_shift,
  input  logic [7:0]             cfg_k,
  input  logic [11:0]            cfg_count_limit
);

  logic                       clk;
  logic                       scan_en;
  logic                       buffer_release;
  logic                       release_buffer;
  logic [1:0]                 reading_buffer;
  logic [1:0]                 pass_bank;
  logic                       decided;
  logic                       masked;
  logic [11:0]                flag_count;
  logic                       read_req;
  logic                       read_buffer;
  logic [8:0]                 read_addr;
  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0]           lane_update;
  logic [LANES-1:0]           lane_last;
  logic [LANES-1:0][10:0]     lane_carrier;
  logic [LANES-1:0][15:0]     lane_y_i;
  logic [LANES-1:0][15:0]     lane_y_q;
  logic [LANES-1:0][15:0]     lane_h_i;
  logic [LANES-1:0][15:0]     lane_h_q;
  logic [LANES-1:0][14:0]     lane_var;
  logic [LANES-1:0]           lane_notch;
  logic [LANES-1:0][7:0]      lane_snr;
  logic [LANES-1:0][6:0]      lane_x_i;
  logic [LANES-1:0][6:0]      lane_x_q;
  logic [LANES-1:0]           lane_out_valid;
  logic [LANES-1:0]           lane_out_last;
  logic [LANES-1:0][10:0]     lane_out_carrier;
  logic [LANES-1:0][63:0]     lane_out_word;
  logic [LANES-1:0]           lane_out_flag;
  logic [3:0]                 pend_req;
  logic [3:0][8:0]            pend_addr;
  logic [3:0][63:0]           pend_wdata;
  logic                       dec_ready;
  logic                       length_error;
  logic                       stream_dropped;
  logic                       pass_ce;

  formal_clock u_clock (.clk);

  assign scan_en = 1'b0;

  // Update path of the RTL
  window_view #(
    .LANES(LANES)
  ) u_view (.*);

  assign pass_ce = u_view.pass_ce;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    update_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (lane_valid[lane]),
      .in_update     (lane_update[lane]),
      .in_ce         (pass_ce),
      .in_last       (lane_last[lane]),
      .in_carrier    (lane_carrier[lane]),
      .in_y_i        (lane_y_i[lane]),
      .in_y_q        (lane_y_q[lane]),
      .in_h_i        (lane_h_i[lane]),
      .in_h_q        (lane_h_q[lane]),
      .in_var        (lane_var[lane]),
      .in_notch      (lane_notch[lane]),
      .in_snr        (lane_snr[lane]),
      .in_x_i        (lane_x_i[lane]),
      .in_x_q        (lane_x_q[lane]),
      .cfg_ce_shift  (cfg_ce_shift),
      .cfg_data_shift(cfg_data_shift),
      .cfg_var_shift (cfg_var_shift),
      .cfg_k         (cfg_k),
      .out_valid     (lane_out_valid[lane]),
      .out_last      (lane_out_last[lane]),
      .out_carrier   (lane_out_carrier[lane]),
      .out_word      (lane_out_word[lane]),
      .out_flag      (lane_out_flag[lane])
    );
  end

  impulse_detector #(
    .LANES(LANES)
  ) u_impulse (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_valid     (lane_out_valid),
    .lane_flag      (lane_out_flag),
    .lane_last      (lane_out_last),
    .length_error   (length_error),
    .cfg_count_limit(cfg_count_limit),
    .decided        (decided),
    .masked         (masked),
    .count          (flag_count)
  );

  // Check the rules of a pass
  logic [LANES-1:0][4:0] stage_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    assign stage_last[lane] = {g_lane[lane].u_lane.stage8_last, g_lane[lane].u_lane.stage7_last,
                               g_lane[lane].u_lane.stage6_last, g_lane[lane].u_lane.stage5_last,
                               g_lane[lane].u_lane.stage4_last};
  end

  pass_rules #(
    .ASSUME(1'b0),
    .LANES (LANES)
  ) u_rules (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_start    (u_view.u_update.pass_start),
    .pass_active   (u_view.u_update.pass_active),
    .pass_done     (u_view.u_remapper.pass_done),
    .read_pipe     (u_view.u_update.read_pipe),
    .read_quad     (u_view.u_update.read_quad),
    .fifo_count    (u_view.u_update.fifo_count),
    .fifo_pop      (u_view.u_update.fifo_pop),
    .extract_offset(u_view.u_update.extract_offset),
    .window_carrier(u_view.u_update.window_carrier),
    .group_valid   (u_view.u_remapper.group_valid),
    .group_start   (u_view.u_remapper.group_start),
    .lane_offset   (u_view.u_update.lane_offset),
    .lane_valid    (lane_valid),
    .lane_last     (lane_last),
    .stage_last    (stage_last),
    .lane_out_valid(lane_out_valid),
    .lane_out_last (lane_out_last),
    .decided       (decided)
  );

  // Hold the reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
`ifdef NO_PASS
    // Fails: a pass starts a few cycles after reset
    assert (!u_view.u_update.pass_start);
`elsif NO_READ
    // Fails: reads go out while a pass runs
    assert (u_view.u_update.read_pipe == 2'd0);
`elsif NO_LOAD
    // Fails: a pass of buffer 0 loads its quads into the queue
    assert (!(u_view.u_update.fifo_push && !u_view.u_update.pass_buffer));
`endif
  end

endmodule
