// Quad queue of the RTL and a mutant beside it

// The update path of the RTL runs with its lanes and impulse detector, and the mutant's update control takes the
// same inputs and the same remapper outputs. The mutant may load queue entry 1 while it holds no quad, so the
// lemmas allow that entry to differ while the queue holds fewer than two quads, and the window loadings to differ
// where a slot is not available. remapper_window shows that the remapper gives the same outputs for such loadings,
// apart from the fields of a lane left out of a group, which update control takes only with group_valid.
module queue_pair #(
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
  input  logic [LANES-1:0][63:0] lane_out_word,
  input  logic [3:0]             cfg_ce_shift,
  input  logic [3:0]             cfg_data_shift,
  input  logic [3:0]             cfg_var_shift,
  input  logic [7:0]             cfg_k,
  input  logic [11:0]            cfg_count_limit
);

  localparam int WINDOW = 2 * LANES + 1;

  logic                       clk;
  logic                       scan_en;
  logic                       decided;
  logic                       masked;
  logic [11:0]                flag_count;

  formal_clock u_clock (.clk);

  assign scan_en = 1'b0;

  // Outputs of update control
  typedef struct packed {
    logic                       buffer_release;
    logic                       release_buffer;
    logic [1:0]                 reading_buffer;
    logic [1:0]                 pass_bank;
    logic                       read_req;
    logic                       read_buffer;
    logic [8:0]                 read_addr;
    logic                       pass_start;
    logic                       pass_data;
    logic                       pass_ce;
    logic [3:0]                 pass_symbol;
    logic [11:0]                window_carrier;
    logic [WINDOW-1:0]          window_available;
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
    logic [3:0]                 pend_req;
    logic [3:0][8:0]            pend_addr;
    logic [3:0][63:0]           pend_wdata;
  } update_out_t;

  update_out_t            gold;
  update_out_t            mutant;
  logic [WINDOW-1:0][3:0] gold_loading;
  logic [WINDOW-1:0][3:0] mutant_loading;
  logic                   dec_ready;
  logic                   length_error;
  logic                   stream_dropped;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0]       lane_out_last;
  logic [LANES-1:0][10:0] lane_out_carrier;
  logic [LANES-1:0]       lane_out_flag;

  window_view #(
    .LANES(LANES)
  ) u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done),
    .symbol_captured (symbol_captured),
    .captured_buffer (captured_buffer),
    .captured_type   (captured_type),
    .captured_symbol (captured_symbol),
    .buffer_full     (buffer_full),
    .buffer_release  (gold.buffer_release),
    .release_buffer  (gold.release_buffer),
    .reading_buffer  (gold.reading_buffer),
    .pass_bank       (gold.pass_bank),
    .decided         (decided),
    .state_quads     (state_quads),
    .decision_pending(decision_pending),
    .read_req        (gold.read_req),
    .read_buffer     (gold.read_buffer),
    .read_addr       (gold.read_addr),
    .read_grant      (read_grant),
    .rx0_rdata       (rx0_rdata),
    .rx1_rdata       (rx1_rdata),
    .rx2_rdata       (rx2_rdata),
    .rx3_rdata       (rx3_rdata),
    .est0_rdata      (est0_rdata),
    .est1_rdata      (est1_rdata),
    .var_rdata       (var_rdata),
    .tone_rdata      (tone_rdata),
    .lane_valid      (gold.lane_valid),
    .lane_update     (gold.lane_update),
    .lane_last       (gold.lane_last),
    .lane_carrier    (gold.lane_carrier),
    .lane_y_i        (gold.lane_y_i),
    .lane_y_q        (gold.lane_y_q),
    .lane_h_i        (gold.lane_h_i),
    .lane_h_q        (gold.lane_h_q),
    .lane_var        (gold.lane_var),
    .lane_notch      (gold.lane_notch),
    .lane_snr        (gold.lane_snr),
    .lane_x_i        (gold.lane_x_i),
    .lane_x_q        (gold.lane_x_q),
    .lane_out_valid  (lane_out_valid),
    .lane_out_carrier(lane_out_carrier),
    .lane_out_word   (lane_out_word),
    .pend_req        (gold.pend_req),
    .pend_addr       (gold.pend_addr),
    .pend_wdata      (gold.pend_wdata),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_bits        (dec_bits),
    .dec_last        (dec_last),
    .dec_symbol      (dec_symbol),
    .length_error    (length_error),
    .stream_dropped  (stream_dropped)
  );

  assign gold.pass_start = u_gold.pass_start;
  assign gold.pass_data = u_gold.pass_data;
  assign gold.pass_ce = u_gold.pass_ce;
  assign gold.pass_symbol = u_gold.pass_symbol;
  assign gold.window_carrier = u_gold.window_carrier;
  assign gold.window_available = u_gold.window_available;
  assign gold_loading = u_gold.window_loading;

  // Update control of the mutant on the remapper of the RTL
  update_control_mutant #(
    .LANES(LANES)
  ) u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done),
    .symbol_captured (symbol_captured),
    .captured_buffer (captured_buffer),
    .captured_type   (captured_type),
    .captured_symbol (captured_symbol),
    .buffer_full     (buffer_full),
    .buffer_release  (mutant.buffer_release),
    .release_buffer  (mutant.release_buffer),
    .reading_buffer  (mutant.reading_buffer),
    .pass_bank       (mutant.pass_bank),
    .decided         (decided),
    .state_quads     (state_quads),
    .decision_pending(decision_pending),
    .read_req        (mutant.read_req),
    .read_buffer     (mutant.read_buffer),
    .read_addr       (mutant.read_addr),
    .read_grant      (read_grant),
    .rx0_rdata       (rx0_rdata),
    .rx1_rdata       (rx1_rdata),
    .rx2_rdata       (rx2_rdata),
    .rx3_rdata       (rx3_rdata),
    .est0_rdata      (est0_rdata),
    .est1_rdata      (est1_rdata),
    .var_rdata       (var_rdata),
    .tone_rdata      (tone_rdata),
    .pass_start      (mutant.pass_start),
    .pass_data       (mutant.pass_data),
    .pass_ce         (mutant.pass_ce),
    .pass_symbol     (mutant.pass_symbol),
    .window_carrier  (mutant.window_carrier),
    .window_loading  (mutant_loading),
    .window_available(mutant.window_available),
    .extract_count   (u_gold.extract_count),
    .group_valid     (u_gold.group_valid),
    .group_bits      (u_gold.group_bits),
    .group_x_i       (u_gold.group_x_i),
    .group_x_q       (u_gold.group_x_q),
    .group_start     (u_gold.group_start),
    .lane_valid      (mutant.lane_valid),
    .lane_update     (mutant.lane_update),
    .lane_last       (mutant.lane_last),
    .lane_carrier    (mutant.lane_carrier),
    .lane_y_i        (mutant.lane_y_i),
    .lane_y_q        (mutant.lane_y_q),
    .lane_h_i        (mutant.lane_h_i),
    .lane_h_q        (mutant.lane_h_q),
    .lane_var        (mutant.lane_var),
    .lane_notch      (mutant.lane_notch),
    .lane_snr        (mutant.lane_snr),
    .lane_x_i        (mutant.lane_x_i),
    .lane_x_q        (mutant.lane_x_q),
    .lane_out_valid  (lane_out_valid),
    .lane_out_carrier(lane_out_carrier),
    .lane_out_word   (lane_out_word),
    .pend_req        (mutant.pend_req),
    .pend_addr       (mutant.pend_addr),
    .pend_wdata      (mutant.pend_wdata)
  );

  // Lanes and impulse detector behind the RTL
  logic [LANES-1:0][4:0] stage_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] out_word;

    update_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (gold.lane_valid[lane]),
      .in_update     (gold.lane_update[lane]),
      .in_ce         (gold.pass_ce),
      .in_last       (gold.lane_last[lane]),
      .in_carrier    (gold.lane_carrier[lane]),
      .in_y_i        (gold.lane_y_i[lane]),
      .in_y_q        (gold.lane_y_q[lane]),
      .in_h_i        (gold.lane_h_i[lane]),
      .in_h_q        (gold.lane_h_q[lane]),
      .in_var        (gold.lane_var[lane]),
      .in_notch      (gold.lane_notch[lane]),
      .in_snr        (gold.lane_snr[lane]),
      .in_x_i        (gold.lane_x_i[lane]),
      .in_x_q        (gold.lane_x_q[lane]),
      .cfg_ce_shift  (cfg_ce_shift),
      .cfg_data_shift(cfg_data_shift),
      .cfg_var_shift (cfg_var_shift),
      .cfg_k         (cfg_k),
      .out_valid     (lane_out_valid[lane]),
      .out_last      (lane_out_last[lane]),
      .out_carrier   (lane_out_carrier[lane]),
      .out_word      (out_word),
      .out_flag      (lane_out_flag[lane])
    );

    assign stage_last[lane] = {u_lane.stage8_last, u_lane.stage7_last, u_lane.stage6_last, u_lane.stage5_last,
                               u_lane.stage4_last};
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

  // Take the rules of a pass, which pass_drain proves
  pass_rules #(
    .ASSUME(1'b1),
    .LANES (LANES)
  ) u_rules (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_start    (u_gold.u_update.pass_start),
    .pass_active   (u_gold.u_update.pass_active),
    .pass_done     (u_gold.u_remapper.pass_done),
    .read_pipe     (u_gold.u_update.read_pipe),
    .read_quad     (u_gold.u_update.read_quad),
    .fifo_count    (u_gold.u_update.fifo_count),
    .fifo_pop      (u_gold.u_update.fifo_pop),
    .extract_offset(u_gold.u_update.extract_offset),
    .window_carrier(u_gold.u_update.window_carrier),
    .group_valid   (u_gold.u_remapper.group_valid),
    .group_start   (u_gold.u_remapper.group_start),
    .lane_offset   (u_gold.u_update.lane_offset),
    .lane_valid    (gold.lane_valid),
    .lane_last     (gold.lane_last),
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

  logic queue_two;

  assign queue_two = u_gold.u_update.fifo_count >= 3'd2;

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (gold == mutant);
    for (int slot = 0; slot < WINDOW; slot++) begin
      assert (!gold.window_available[slot] || (gold_loading[slot] == mutant_loading[slot]));
    end
    assert ({u_gold.u_update.queue_count, u_gold.u_update.queue_buffer, u_gold.u_update.queue_type,
             u_gold.u_update.queue_symbol, u_gold.u_update.pass_active, u_gold.u_update.pass_buffer,
             u_gold.u_update.pass_type, u_gold.u_update.pass_symbol, u_gold.u_update.read_quad,
             u_gold.u_update.read_pipe, u_gold.u_update.buffer_release, u_gold.u_update.release_buffer,
             u_gold.u_update.fifo_count, u_gold.u_update.window_carrier, u_gold.u_update.extract_offset,
             u_gold.u_update.lane_valid, u_gold.u_update.g_stage3[0].update, u_gold.u_update.g_stage3[0].last,
             u_gold.u_update.g_stage3[0].carrier, u_gold.u_update.g_stage3[0].y_i, u_gold.u_update.g_stage3[0].y_q,
             u_gold.u_update.g_stage3[0].h_i, u_gold.u_update.g_stage3[0].h_q,
             u_gold.u_update.g_stage3[0].variance, u_gold.u_update.g_stage3[0].notch,
             u_gold.u_update.g_stage3[0].snr, u_gold.u_update.g_stage3[0].x_i, u_gold.u_update.g_stage3[0].x_q,
             u_gold.u_update.g_stage3[1].update, u_gold.u_update.g_stage3[1].last,
             u_gold.u_update.g_stage3[1].carrier, u_gold.u_update.g_stage3[1].y_i, u_gold.u_update.g_stage3[1].y_q,
             u_gold.u_update.g_stage3[1].h_i, u_gold.u_update.g_stage3[1].h_q,
             u_gold.u_update.g_stage3[1].variance, u_gold.u_update.g_stage3[1].notch,
             u_gold.u_update.g_stage3[1].snr, u_gold.u_update.g_stage3[1].x_i, u_gold.u_update.g_stage3[1].x_q}
            == {u_mutant.queue_count, u_mutant.queue_buffer, u_mutant.queue_type, u_mutant.queue_symbol,
                u_mutant.pass_active, u_mutant.pass_buffer, u_mutant.pass_type, u_mutant.pass_symbol,
                u_mutant.read_quad, u_mutant.read_pipe, u_mutant.buffer_release, u_mutant.release_buffer,
                u_mutant.fifo_count, u_mutant.window_carrier, u_mutant.extract_offset, u_mutant.lane_valid,
                u_mutant.g_stage3[0].update, u_mutant.g_stage3[0].last, u_mutant.g_stage3[0].carrier,
                u_mutant.g_stage3[0].y_i, u_mutant.g_stage3[0].y_q, u_mutant.g_stage3[0].h_i,
                u_mutant.g_stage3[0].h_q, u_mutant.g_stage3[0].variance, u_mutant.g_stage3[0].notch,
                u_mutant.g_stage3[0].snr, u_mutant.g_stage3[0].x_i, u_mutant.g_stage3[0].x_q,
                u_mutant.g_stage3[1].update, u_mutant.g_stage3[1].last, u_mutant.g_stage3[1].carrier,
                u_mutant.g_stage3[1].y_i, u_mutant.g_stage3[1].y_q, u_mutant.g_stage3[1].h_i,
                u_mutant.g_stage3[1].h_q, u_mutant.g_stage3[1].variance, u_mutant.g_stage3[1].notch,
                u_mutant.g_stage3[1].snr, u_mutant.g_stage3[1].x_i, u_mutant.g_stage3[1].x_q});
    for (int lane = 0; lane < LANES; lane++) begin
      assert (!(u_gold.group_valid[lane] && u_gold.u_update.lane_slot[lane][2]) || queue_two);
    end
    assert (u_gold.u_update.g_entry[0].stored == u_mutant.g_entry[0].stored);
    assert (u_gold.u_update.g_entry[2].stored == u_mutant.g_entry[2].stored);
`ifdef EVERY_ENTRY
    // Fails: the mutant loads entry 1 when a pop leaves it without a quad
    assert (u_gold.u_update.g_entry[1].stored == u_mutant.g_entry[1].stored);
`else
    assert (!queue_two || (u_gold.u_update.g_entry[1].stored == u_mutant.g_entry[1].stored));
`endif
  end

endmodule
