// Core levels as the register file sees them

// core_ready is replay_done and core_up is running, each brought to pclk through a two-flop synchronizer. The core
// sets replay_done only on a command, which needs running, and a core reset clears both at once, so core_ready is
// never 1 while core_up is 0. config_local then never depends on core_up, whatever the clocks do.
module core_levels (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic        sweep_done,
  input  logic        decided,
  input  logic        masked,
  input  logic        length_error,
  input  logic [11:0] flag_count,
  input  logic        stream_dropped,
  input  logic        bank0_busy,
  input  logic        bank1_busy,
  input  logic        win_tone_grant,
  input  logic [63:0] tone_rdata,
  input  logic        win_var_grant,
  input  logic [63:0] var_rdata
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        request_launch;
  logic [3:0]  request_code;
  logic [31:0] request_data;
  logic [12:0] request_window;
  logic        request_cancel;
  logic        win_tone_req;
  logic        win_tone_write;
  logic [8:0]  win_tone_addr;
  logic [63:0] win_tone_wdata;
  logic [63:0] win_tone_wmask;
  logic        win_var_req;
  logic        win_var_write;
  logic [8:0]  win_var_addr;
  logic [63:0] win_var_wdata;
  logic [63:0] win_var_wmask;
  logic [3:0]  cfg_ce_shift;
  logic [3:0]  cfg_data_shift;
  logic [3:0]  cfg_var_shift;
  logic [7:0]  cfg_k;
  logic [11:0] cfg_count_limit;
  logic        replay_done;

  request_view u_view (
    .scan_en  (1'b0),
    .scan_mode(1'b0),
    .*
  );

  // Hold each reset until the first edge of its clock
  logic core_started = 1'b0;
  logic apb_started = 1'b0;

  always_ff @(posedge clk) begin
    core_started <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    apb_started <= 1'b1;
  end

  logic core_up;
  logic core_ready;
  logic config_local;
  logic config_local_mutant;

  assign core_up = u_view.u_apb.core_up;
  assign core_ready = u_view.u_apb.core_ready;
  assign config_local = u_view.u_apb.config_local;
  assign config_local_mutant = ~u_view.u_apb.replay_active & ~u_view.u_apb.replay_launch
                             & (~core_ready | u_view.u_apb.resync_needed);

  always @* begin
    if (!core_started) begin
      assume (!rst_n);
    end
    if (!apb_started) begin
      assume (!presetn);
    end
`ifdef UP_BEFORE_READY
    // Fails: core_up rises 16 cycles after the core reset, long before the replay sets core_ready
    assert (!core_up || core_ready);
`elsif NEVER_READY
    // Fails: the replay ends and sets core_ready
    assert (!core_ready);
`else
    assert (!core_ready || core_up);
    assert (config_local == config_local_mutant);
`endif
  end

endmodule
