// Channel estimator

module channel_estimator #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // FFT input
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [63:0] fft_data,
  input  logic [1:0]  fft_type,
  input  logic [3:0]  fft_symbol,
  input  logic        fft_first,

  // Decisions
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [63:0] dec_bits,
  input  logic        dec_last,
  input  logic [3:0]  dec_symbol,

  // Equalizer
  output logic        eq_valid,
  input  logic        eq_ready,
  output logic [95:0] eq_data,
  output logic        eq_first,

  // Tone-map generator
  output logic        tm_valid,
  input  logic        tm_ready,
  output logic [15:0] tm_snr,
  output logic        tm_first,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Stop elaboration for an unsupported lane count
  if ((LANES != 2) && (LANES != 4)) begin : g_lanes_must_be_2_or_4
    lanes_must_be_2_or_4 u_unsupported_lanes ();
  end

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .scan_mode(scan_mode),
    .rst_n_out(apb_rst_n)
  );

  // Configuration and status
  logic        replay_done;
  logic        sweep_done;
  logic [3:0]  cfg_ce_shift;
  logic [3:0]  cfg_data_shift;
  logic [3:0]  cfg_var_shift;
  logic [7:0]  cfg_k;
  logic [11:0] cfg_count_limit;
  logic        bank0_busy;
  logic        bank1_busy;

  // Capture
  logic        capture_req;
  logic [1:0]  capture_macro;
  logic [8:0]  capture_addr;
  logic [63:0] capture_wdata;
  logic        symbol_captured;
  logic        captured_buffer;
  logic [1:0]  captured_type;
  logic [3:0]  captured_symbol;
  logic [1:0]  buffer_full;
  logic        buffer_release;
  logic        release_buffer;
  logic [1:0]  reading_buffer;
  logic [1:0]  pass_bank;

  input_capture u_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_data       (fft_data),
    .fft_type       (fft_type),
    .fft_symbol     (fft_symbol),
    .fft_first      (fft_first),
    .replay_done    (replay_done),
    .capture_req    (capture_req),
    .capture_macro  (capture_macro),
    .capture_addr   (capture_addr),
    .capture_wdata  (capture_wdata),
    .symbol_captured(symbol_captured),
    .captured_buffer(captured_buffer),
    .captured_type  (captured_type),
    .captured_symbol(captured_symbol),
    .buffer_full    (buffer_full),
    .buffer_release (buffer_release),
    .release_buffer (release_buffer),
    .reading_buffer (reading_buffer),
    .pass_bank      (pass_bank),
    .bank0_busy     (bank0_busy),
    .bank1_busy     (bank1_busy)
  );

  // Remapper
  localparam int COUNT_BITS = $clog2(LANES + 1);

  logic                   pass_start;
  logic                   pass_data;
  logic                   pass_ce;
  logic [3:0]             pass_symbol;
  logic [11:0]            window_carrier;
  logic [3*LANES-1:0][3:0] window_loading;
  logic [3*LANES-1:0]      window_available;
  logic [COUNT_BITS-1:0]  extract_count;
  logic [LANES-1:0]       group_valid;
  logic [LANES-1:0]       group_bits;
  logic [LANES-1:0][6:0]  group_x_i;
  logic [LANES-1:0][6:0]  group_x_q;
  logic [10:0]            group_start;
  logic                   length_error;
  logic                   stream_dropped;
  logic                   takeover;
  logic                   pass_primed;
  logic                   first_awaited;
  logic                   table_written;
  logic [8:0]             table_word;
  logic [3:0]             next_symbol;
  logic                   next_data;

  decision_remapper #(
    .LANES(LANES)
  ) u_remapper (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_bits        (dec_bits),
    .dec_last        (dec_last),
    .dec_symbol      (dec_symbol),
    .pass_start      (pass_start),
    .pass_data       (pass_data),
    .pass_ce         (pass_ce),
    .pass_symbol     (pass_symbol),
    .next_symbol     (next_symbol),
    .next_data       (next_data),
    .window_carrier  (window_carrier),
    .window_loading  (window_loading),
    .window_available(window_available),
    .pass_primed     (pass_primed),
    .first_awaited   (first_awaited),
    .extract_count   (extract_count),
    .group_valid     (group_valid),
    .group_bits      (group_bits),
    .group_x_i       (group_x_i),
    .group_x_q       (group_x_q),
    .group_start     (group_start),
    .length_error    (length_error),
    .stream_dropped  (stream_dropped),
    .takeover        (takeover)
  );

  // Update control
  logic                    decided;
  logic                    masked;
  logic [11:0]             flag_count;
  logic [9:0]              state_quads;
  logic                    decision_pending;
  logic                    update_req;
  logic                    update_buffer;
  logic [8:0]              update_addr;
  logic                    update_grant;
  logic                    refetch_req;
  logic                    refetch_buffer;
  logic [8:0]              refetch_addr;
  logic [63:0]             rx0_rdata;
  logic [63:0]             rx1_rdata;
  logic [63:0]             rx2_rdata;
  logic [63:0]             rx3_rdata;
  logic [63:0]             est0_rdata;
  logic [63:0]             est1_rdata;
  logic [63:0]             var_rdata;
  logic [63:0]             tone_rdata;
  logic [63:0]             pend0_rdata;
  logic [63:0]             pend1_rdata;
  logic [63:0]             pend2_rdata;
  logic [63:0]             pend3_rdata;

  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_update;
  logic [LANES-1:0]        lane_last;
  logic [LANES-1:0][10:0]  lane_carrier;
  logic [LANES-1:0][15:0]  lane_y_i;
  logic [LANES-1:0][15:0]  lane_y_q;
  logic [LANES-1:0][15:0]  lane_h_i;
  logic [LANES-1:0][15:0]  lane_h_q;
  logic [LANES-1:0][14:0]  lane_var;
  logic [LANES-1:0]        lane_notch;
  logic [LANES-1:0][7:0]   lane_snr;
  logic [LANES-1:0][6:0]   lane_x_i;
  logic [LANES-1:0][6:0]   lane_x_q;
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0]        lane_out_last;
  logic [LANES-1:0][10:0]  lane_out_carrier;
  logic [LANES-1:0][63:0]  lane_out_word;
  logic [LANES-1:0]        lane_out_flag;
  logic [3:0]              pend_req;
  logic [3:0][8:0]         pend_addr;
  logic [3:0][63:0]        pend_wdata;

  update_control #(
    .LANES(LANES)
  ) u_update (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done),
    .symbol_captured (symbol_captured),
    .captured_buffer (captured_buffer),
    .captured_type   (captured_type),
    .captured_symbol (captured_symbol),
    .buffer_full     (buffer_full),
    .capture_req     (capture_req),
    .capture_macro   (capture_macro),
    .capture_addr    (capture_addr),
    .capture_wdata   (capture_wdata),
    .buffer_release  (buffer_release),
    .release_buffer  (release_buffer),
    .reading_buffer  (reading_buffer),
    .pass_bank       (pass_bank),
    .decided         (decided),
    .state_quads     (state_quads),
    .decision_pending(decision_pending),
    .read_req        (update_req),
    .read_buffer     (update_buffer),
    .read_addr       (update_addr),
    .read_grant      (update_grant),
    .refetch_req     (refetch_req),
    .refetch_buffer  (refetch_buffer),
    .refetch_addr    (refetch_addr),
    .rx0_rdata       (rx0_rdata),
    .rx1_rdata       (rx1_rdata),
    .rx2_rdata       (rx2_rdata),
    .rx3_rdata       (rx3_rdata),
    .est0_rdata      (est0_rdata),
    .est1_rdata      (est1_rdata),
    .var_rdata       (var_rdata),
    .tone_rdata      (tone_rdata),
    .pass_start      (pass_start),
    .pass_data       (pass_data),
    .pass_ce         (pass_ce),
    .pass_symbol     (pass_symbol),
    .next_symbol     (next_symbol),
    .next_data       (next_data),
    .window_carrier  (window_carrier),
    .window_loading  (window_loading),
    .window_available(window_available),
    .pass_primed     (pass_primed),
    .extract_count   (extract_count),
    .takeover        (takeover),
    .first_awaited   (first_awaited),
    .table_written   (table_written),
    .table_word      (table_word),
    .group_valid     (group_valid),
    .group_bits      (group_bits),
    .group_x_i       (group_x_i),
    .group_x_q       (group_x_q),
    .group_start     (group_start),
    .lane_valid      (lane_valid),
    .lane_update     (lane_update),
    .lane_last       (lane_last),
    .lane_carrier    (lane_carrier),
    .lane_y_i        (lane_y_i),
    .lane_y_q        (lane_y_q),
    .lane_h_i        (lane_h_i),
    .lane_h_q        (lane_h_q),
    .lane_var        (lane_var),
    .lane_notch      (lane_notch),
    .lane_snr        (lane_snr),
    .lane_x_i        (lane_x_i),
    .lane_x_q        (lane_x_q),
    .lane_out_valid  (lane_out_valid),
    .lane_out_carrier(lane_out_carrier),
    .lane_out_word   (lane_out_word),
    .pend_req        (pend_req),
    .pend_addr       (pend_addr),
    .pend_wdata      (pend_wdata)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    update_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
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

  // Impulse detector
  impulse_detector #(
    .LANES(LANES)
  ) u_impulse (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_valid     (lane_out_valid),
    .lane_flag      (lane_out_flag),
    .lane_last      (lane_out_last),
    .length_error   (length_error),
    .takeover       (takeover),
    .cfg_count_limit(cfg_count_limit),
    .decided        (decided),
    .masked         (masked),
    .count          (flag_count)
  );

  // Commit and export
  logic [3:0]  commit_pend_req;
  logic [8:0]  commit_pend_addr;
  logic [3:0]  commit_pend_grant;
  logic        commit_state_req;
  logic        commit_state_write;
  logic [8:0]  commit_state_addr;
  logic [63:0] commit_est0_wdata;
  logic [63:0] commit_est1_wdata;
  logic [63:0] commit_var_wdata;
  logic [63:0] commit_var_wmask;
  logic [63:0] commit_tone_wdata;
  logic [63:0] commit_tone_wmask;
  logic        commit_state_grant;

  commit_export u_commit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .decided         (decided),
    .masked          (masked),
    .pend_req        (commit_pend_req),
    .pend_addr       (commit_pend_addr),
    .pend_grant      (commit_pend_grant),
    .pend0_rdata     (pend0_rdata),
    .pend1_rdata     (pend1_rdata),
    .pend2_rdata     (pend2_rdata),
    .pend3_rdata     (pend3_rdata),
    .state_req       (commit_state_req),
    .state_write     (commit_state_write),
    .state_addr      (commit_state_addr),
    .est0_wdata      (commit_est0_wdata),
    .est1_wdata      (commit_est1_wdata),
    .var_wdata       (commit_var_wdata),
    .var_wmask       (commit_var_wmask),
    .tone_wdata      (commit_tone_wdata),
    .tone_wmask      (commit_tone_wmask),
    .state_grant     (commit_state_grant),
    .est0_rdata      (est0_rdata),
    .est1_rdata      (est1_rdata),
    .var_rdata       (var_rdata),
    .tone_rdata      (tone_rdata),
    .state_quads     (state_quads),
    .decision_pending(decision_pending),
    .eq_valid        (eq_valid),
    .eq_ready        (eq_ready),
    .eq_data         (eq_data),
    .eq_first        (eq_first),
    .tm_valid        (tm_valid),
    .tm_ready        (tm_ready),
    .tm_snr          (tm_snr),
    .tm_first        (tm_first)
  );

  // Memories
  logic        win_tone_req;
  logic        win_tone_write;
  logic [8:0]  win_tone_addr;
  logic [63:0] win_tone_wdata;
  logic [63:0] win_tone_wmask;
  logic        win_tone_grant;
  logic        win_var_req;
  logic        win_var_write;
  logic [8:0]  win_var_addr;
  logic [63:0] win_var_wdata;
  logic [63:0] win_var_wmask;
  logic        win_var_grant;

  // Tell update control of a window write, which changes loadings or a notch
  assign table_written = (win_tone_req & win_tone_write & win_tone_grant) | (win_var_req & win_var_write & win_var_grant);
  assign table_word = (win_tone_req & win_tone_write) ? win_tone_addr : win_var_addr;

  carrier_memories u_memories (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sweep_done        (sweep_done),
    .capture_req       (capture_req),
    .capture_macro     (capture_macro),
    .capture_addr      (capture_addr),
    .capture_wdata     (capture_wdata),
    .update_req        (update_req),
    .update_buffer     (update_buffer),
    .update_addr       (update_addr),
    .update_grant      (update_grant),
    .refetch_req       (refetch_req),
    .refetch_buffer    (refetch_buffer),
    .refetch_addr      (refetch_addr),
    .lane_req          (pend_req),
    .lane_addr         (pend_addr),
    .lane_wdata        (pend_wdata),
    .commit_pend_req   (commit_pend_req),
    .commit_pend_addr  (commit_pend_addr),
    .commit_pend_grant (commit_pend_grant),
    .commit_state_req  (commit_state_req),
    .commit_state_write(commit_state_write),
    .commit_state_addr (commit_state_addr),
    .commit_est0_wdata (commit_est0_wdata),
    .commit_est1_wdata (commit_est1_wdata),
    .commit_var_wdata  (commit_var_wdata),
    .commit_var_wmask  (commit_var_wmask),
    .commit_tone_wdata (commit_tone_wdata),
    .commit_tone_wmask (commit_tone_wmask),
    .commit_state_grant(commit_state_grant),
    .win_tone_req      (win_tone_req),
    .win_tone_write    (win_tone_write),
    .win_tone_addr     (win_tone_addr),
    .win_tone_wdata    (win_tone_wdata),
    .win_tone_wmask    (win_tone_wmask),
    .win_tone_grant    (win_tone_grant),
    .win_var_req       (win_var_req),
    .win_var_write     (win_var_write),
    .win_var_addr      (win_var_addr),
    .win_var_wdata     (win_var_wdata),
    .win_var_wmask     (win_var_wmask),
    .win_var_grant     (win_var_grant),
    .rx0_rdata         (rx0_rdata),
    .rx1_rdata         (rx1_rdata),
    .rx2_rdata         (rx2_rdata),
    .rx3_rdata         (rx3_rdata),
    .est0_rdata        (est0_rdata),
    .est1_rdata        (est1_rdata),
    .var_rdata         (var_rdata),
    .tone_rdata        (tone_rdata),
    .pend0_rdata       (pend0_rdata),
    .pend1_rdata       (pend1_rdata),
    .pend2_rdata       (pend2_rdata),
    .pend3_rdata       (pend3_rdata)
  );

  // Register side
  logic        request_launch;
  logic [3:0]  request_code;
  logic [31:0] request_data;
  logic [12:0] request_window;
  logic        request_cancel;
  logic        request_pending;
  logic        request_done;
  logic        request_free;
  logic [31:0] request_result;
  logic        core_busy;
  logic        core_up;
  logic        core_waiting;
  logic        core_ready;
  logic        command_valid;
  logic [3:0]  command_code;
  logic [31:0] command_data;
  logic [12:0] command_window;
  logic        command_done;
  logic [31:0] command_result;
  logic        replay_wanted;

  apb_registers u_apb (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request_launch (request_launch),
    .request_code   (request_code),
    .request_data   (request_data),
    .request_window (request_window),
    .request_cancel (request_cancel),
    .request_pending(request_pending),
    .request_done   (request_done),
    .request_free   (request_free),
    .request_result (request_result),
    .core_busy      (core_busy),
    .core_up        (core_up),
    .core_waiting   (core_waiting),
    .core_ready     (core_ready)
  );

  config_crossing u_crossing (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .request_launch (request_launch),
    .request_code   (request_code),
    .request_data   (request_data),
    .request_window (request_window),
    .request_cancel (request_cancel),
    .request_pending(request_pending),
    .request_done   (request_done),
    .request_free   (request_free),
    .request_result (request_result),
    .core_busy      (core_busy),
    .core_up        (core_up),
    .core_waiting   (core_waiting),
    .core_ready     (core_ready),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .command_valid  (command_valid),
    .command_code   (command_code),
    .command_data   (command_data),
    .command_window (command_window),
    .command_done   (command_done),
    .command_result (command_result),
    .replay_wanted  (replay_wanted),
    .replay_done    (replay_done)
  );

  core_registers u_core_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .command_valid      (command_valid),
    .command_code       (command_code),
    .command_data       (command_data),
    .command_window     (command_window),
    .command_done       (command_done),
    .command_result     (command_result),
    .replay_wanted      (replay_wanted),
    .cfg_ce_shift       (cfg_ce_shift),
    .cfg_data_shift     (cfg_data_shift),
    .cfg_var_shift      (cfg_var_shift),
    .cfg_k              (cfg_k),
    .cfg_count_limit    (cfg_count_limit),
    .replay_done        (replay_done),
    .sweep_done         (sweep_done),
    .symbol_decided     (decided),
    .symbol_masked      (masked),
    .symbol_length_error(length_error),
    .symbol_count       (flag_count),
    .stream_dropped     (stream_dropped),
    .bank0_busy         (bank0_busy),
    .bank1_busy         (bank1_busy),
    .win_tone_req       (win_tone_req),
    .win_tone_write     (win_tone_write),
    .win_tone_addr      (win_tone_addr),
    .win_tone_wdata     (win_tone_wdata),
    .win_tone_wmask     (win_tone_wmask),
    .win_tone_grant     (win_tone_grant),
    .tone_rdata         (tone_rdata),
    .win_var_req        (win_var_req),
    .win_var_write      (win_var_write),
    .win_var_addr       (win_var_addr),
    .win_var_wdata      (win_var_wdata),
    .win_var_wmask      (win_var_wmask),
    .win_var_grant      (win_var_grant),
    .var_rdata          (var_rdata)
  );

endmodule
