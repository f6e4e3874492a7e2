// Receive buffer reads of the RTL and a mutant side by side

// The update path is built once and reads the RTL's memories. Its sweep_done is a free input, so a pass can start
// at any time. The mutant's memories take the same requests, and each macro returns the same free word to both copies
// on a read in the same cycle. The lemmas check that this is sound (both copies write alike and read the same
// address), that every output of the memories other than rx0_rdata is equal, and that rx0_rdata is equal wherever
// update control loads it into its queue, which is the only place where the design reads it.
module buffer_reads #(
  parameter int LANES = 2
) (
  input  logic                   rst_n,

  // Symbols and decisions
  input  logic                   sweep_done,
  input  logic                   symbol_captured,
  input  logic                   captured_buffer,
  input  logic [1:0]             captured_type,
  input  logic [3:0]             captured_symbol,
  input  logic [1:0]             buffer_full,
  input  logic [9:0]             state_quads,
  input  logic                   decision_pending,
  input  logic                   dec_valid,
  input  logic [63:0]            dec_bits,
  input  logic                   dec_last,
  input  logic [3:0]             dec_symbol,

  // Other users of the memories
  input  logic                   capture_req,
  input  logic [1:0]             capture_macro,
  input  logic [8:0]             capture_addr,
  input  logic [63:0]            capture_wdata,
  input  logic [3:0]             commit_pend_req,
  input  logic [8:0]             commit_pend_addr,
  input  logic                   commit_state_req,
  input  logic                   commit_state_write,
  input  logic [8:0]             commit_state_addr,
  input  logic [63:0]            commit_est0_wdata,
  input  logic [63:0]            commit_est1_wdata,
  input  logic [63:0]            commit_var_wdata,
  input  logic [63:0]            commit_var_wmask,
  input  logic [63:0]            commit_tone_wdata,
  input  logic [63:0]            commit_tone_wmask,
  input  logic                   commit_hold,
  input  logic                   win_tone_req,
  input  logic                   win_tone_write,
  input  logic [8:0]             win_tone_addr,
  input  logic [63:0]            win_tone_wdata,
  input  logic [63:0]            win_tone_wmask,
  input  logic                   win_var_req,
  input  logic                   win_var_write,
  input  logic [8:0]             win_var_addr,
  input  logic [63:0]            win_var_wdata,
  input  logic [63:0]            win_var_wmask,

  // Configuration
  input  logic [3:0]             cfg_ce_shift,
  input  logic [3:0]             cfg_data_shift,
  input  logic [3:0]             cfg_var_shift,
  input  logic [7:0]             cfg_k,
  input  logic [11:0]            cfg_count_limit
);

  logic                       clk;
  logic                       scan_en;
  logic                       memories_sweep_done;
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
  logic                       read_grant;
  logic [63:0]                rx0_rdata;
  logic [63:0]                rx1_rdata;
  logic [63:0]                rx2_rdata;
  logic [63:0]                rx3_rdata;
  logic [63:0]                est0_rdata;
  logic [63:0]                est1_rdata;
  logic [63:0]                var_rdata;
  logic [63:0]                tone_rdata;
  logic [63:0]                pend0_rdata;
  logic [63:0]                pend1_rdata;
  logic [63:0]                pend2_rdata;
  logic [63:0]                pend3_rdata;
  logic [3:0]                 commit_pend_grant;
  logic                       commit_state_grant;
  logic                       win_tone_grant;
  logic                       win_var_grant;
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

  // Memories of the RTL and of the mutant
  logic                       mutant_sweep_done;
  logic                       mutant_update_grant;
  logic [3:0]                 mutant_commit_pend_grant;
  logic                       mutant_commit_state_grant;
  logic                       mutant_win_tone_grant;
  logic                       mutant_win_var_grant;
  logic [11:0][63:0]          mutant_rdata;

  carrier_memories u_memories (
    .sweep_done   (memories_sweep_done),
    .update_req   (read_req),
    .update_buffer(read_buffer),
    .update_addr  (read_addr),
    .update_grant (read_grant),
    .lane_req     (pend_req),
    .lane_addr    (pend_addr),
    .lane_wdata   (pend_wdata),
    .*
  );

  carrier_memories_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sweep_done        (mutant_sweep_done),
    .capture_req       (capture_req),
    .capture_macro     (capture_macro),
    .capture_addr      (capture_addr),
    .capture_wdata     (capture_wdata),
    .update_req        (read_req),
    .update_buffer     (read_buffer),
    .update_addr       (read_addr),
    .update_grant      (mutant_update_grant),
    .lane_req          (pend_req),
    .lane_addr         (pend_addr),
    .lane_wdata        (pend_wdata),
    .commit_pend_req   (commit_pend_req),
    .commit_pend_addr  (commit_pend_addr),
    .commit_pend_grant (mutant_commit_pend_grant),
    .commit_state_req  (commit_state_req),
    .commit_state_write(commit_state_write),
    .commit_state_addr (commit_state_addr),
    .commit_est0_wdata (commit_est0_wdata),
    .commit_est1_wdata (commit_est1_wdata),
    .commit_var_wdata  (commit_var_wdata),
    .commit_var_wmask  (commit_var_wmask),
    .commit_tone_wdata (commit_tone_wdata),
    .commit_tone_wmask (commit_tone_wmask),
    .commit_state_grant(mutant_commit_state_grant),
    .commit_hold       (commit_hold),
    .win_tone_req      (win_tone_req),
    .win_tone_write    (win_tone_write),
    .win_tone_addr     (win_tone_addr),
    .win_tone_wdata    (win_tone_wdata),
    .win_tone_wmask    (win_tone_wmask),
    .win_tone_grant    (mutant_win_tone_grant),
    .win_var_req       (win_var_req),
    .win_var_write     (win_var_write),
    .win_var_addr      (win_var_addr),
    .win_var_wdata     (win_var_wdata),
    .win_var_wmask     (win_var_wmask),
    .win_var_grant     (mutant_win_var_grant),
    .rx0_rdata         (mutant_rdata[0]),
    .rx1_rdata         (mutant_rdata[1]),
    .rx2_rdata         (mutant_rdata[2]),
    .rx3_rdata         (mutant_rdata[3]),
    .est0_rdata        (mutant_rdata[4]),
    .est1_rdata        (mutant_rdata[5]),
    .var_rdata         (mutant_rdata[6]),
    .tone_rdata        (mutant_rdata[7]),
    .pend0_rdata       (mutant_rdata[8]),
    .pend1_rdata       (mutant_rdata[9]),
    .pend2_rdata       (mutant_rdata[10]),
    .pend3_rdata       (mutant_rdata[11])
  );

  // Take the rules of a pass, which pass_drain proves
  logic [LANES-1:0][4:0] stage_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    assign stage_last[lane] = {g_lane[lane].u_lane.stage8_last, g_lane[lane].u_lane.stage7_last,
                               g_lane[lane].u_lane.stage6_last, g_lane[lane].u_lane.stage5_last,
                               g_lane[lane].u_lane.stage4_last};
  end

  pass_rules #(
    .ASSUME(1'b1),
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

  // Pair up the macros
  logic [11:0][139:0] access;
  logic [11:0][139:0] mutant_access;
  logic [11:0]        word_shared;

  assign access = {u_memories.u_pend3.u_macro.access, u_memories.u_pend2.u_macro.access,
                   u_memories.u_pend1.u_macro.access, u_memories.u_pend0.u_macro.access,
                   u_memories.u_tone.u_macro.access, u_memories.u_var.u_macro.access,
                   u_memories.u_est1.u_macro.access, u_memories.u_est0.u_macro.access,
                   u_memories.u_rx3.u_macro.access, u_memories.u_rx2.u_macro.access,
                   u_memories.u_rx1.u_macro.access, u_memories.u_rx0.u_macro.access};
  assign mutant_access = {u_mutant.u_pend3.u_macro.access, u_mutant.u_pend2.u_macro.access,
                          u_mutant.u_pend1.u_macro.access, u_mutant.u_pend0.u_macro.access,
                          u_mutant.u_tone.u_macro.access, u_mutant.u_var.u_macro.access,
                          u_mutant.u_est1.u_macro.access, u_mutant.u_est0.u_macro.access,
                          u_mutant.u_rx3.u_macro.access, u_mutant.u_rx2.u_macro.access,
                          u_mutant.u_rx1.u_macro.access, u_mutant.u_rx0.u_macro.access};
  assign word_shared = {u_memories.u_pend3.u_macro.word == u_mutant.u_pend3.u_macro.word,
                        u_memories.u_pend2.u_macro.word == u_mutant.u_pend2.u_macro.word,
                        u_memories.u_pend1.u_macro.word == u_mutant.u_pend1.u_macro.word,
                        u_memories.u_pend0.u_macro.word == u_mutant.u_pend0.u_macro.word,
                        u_memories.u_tone.u_macro.word == u_mutant.u_tone.u_macro.word,
                        u_memories.u_var.u_macro.word == u_mutant.u_var.u_macro.word,
                        u_memories.u_est1.u_macro.word == u_mutant.u_est1.u_macro.word,
                        u_memories.u_est0.u_macro.word == u_mutant.u_est0.u_macro.word,
                        u_memories.u_rx3.u_macro.word == u_mutant.u_rx3.u_macro.word,
                        u_memories.u_rx2.u_macro.word == u_mutant.u_rx2.u_macro.word,
                        u_memories.u_rx1.u_macro.word == u_mutant.u_rx1.u_macro.word,
                        u_memories.u_rx0.u_macro.word == u_mutant.u_rx0.u_macro.word};

  // Hold the reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic [11:0][63:0] rdata;
  logic              rx0_loaded;

  assign rdata = {pend3_rdata, pend2_rdata, pend1_rdata, pend0_rdata, tone_rdata, var_rdata, est1_rdata, est0_rdata,
                  rx3_rdata, rx2_rdata, rx1_rdata, rx0_rdata};
  assign rx0_loaded = u_view.u_update.fifo_push & ~u_view.u_update.pass_buffer;

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (&word_shared);
    for (int macro = 0; macro < 12; macro++) begin
      assert (access[macro][139] == mutant_access[macro][139]);
      assert (!access[macro][139] || (access[macro][136:0] == mutant_access[macro][136:0]));
      assert (!(access[macro][138] && mutant_access[macro][138])
              || (access[macro][136:128] == mutant_access[macro][136:128]));
      assert (!access[macro][137] && !mutant_access[macro][137]);
    end
    assert (memories_sweep_done == mutant_sweep_done);
    assert (read_grant == mutant_update_grant);
    assert (commit_pend_grant == mutant_commit_pend_grant);
    assert (commit_state_grant == mutant_commit_state_grant);
    assert (win_tone_grant == mutant_win_tone_grant);
    assert (win_var_grant == mutant_win_var_grant);
    assert (rdata[11:1] == mutant_rdata[11:1]);
`ifdef ALWAYS_EQUAL
    // Fails: in a pass of buffer 1 the mutant's rx0_rdata holds its own reads
    assert (rx0_rdata == mutant_rdata[0]);
`else
    assert (!rx0_loaded || (rx0_rdata == mutant_rdata[0]));
`endif
  end

endmodule
