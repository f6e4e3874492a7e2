// Replay of EST_STEP after every core reset

// The core may set replay_done only after it has taken an EST_STEP command since its last reset.

module replay_proof (
  input clk,
  input rst_n,
  input pclk,
  input presetn,
  input scan_en,
  input scan_mode,
  input [11:0] apb_paddr,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [31:0] apb_pwdata,
  input sweep_done,
  input decided,
  input masked,
  input length_error,
  input [11:0] flag_count,
  input stream_dropped,
  input bank0_busy,
  input bank1_busy,
  input win_tone_grant,
  input [63:0] tone_rdata,
  input win_var_grant,
  input [63:0] var_rdata
);

  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire win_tone_req;
  wire win_tone_write;
  wire [8:0] win_tone_addr;
  wire [63:0] win_tone_wdata;
  wire [63:0] win_tone_wmask;
  wire win_var_req;
  wire win_var_write;
  wire [8:0] win_var_addr;
  wire [63:0] win_var_wdata;
  wire [63:0] win_var_wmask;
  wire [3:0] cfg_ce_shift;
  wire [3:0] data_shift_seen;
  wire [3:0] cfg_var_shift;
  wire [7:0] cfg_k;
  wire [11:0] cfg_count_limit;
  wire replay_done;
  wire est_step_taken;

  register_view u_view (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .sweep_done(sweep_done),
    .decided(decided),
    .masked(masked),
    .length_error(length_error),
    .flag_count(flag_count),
    .stream_dropped(stream_dropped),
    .bank0_busy(bank0_busy),
    .bank1_busy(bank1_busy),
    .win_tone_grant(win_tone_grant),
    .tone_rdata(tone_rdata),
    .win_var_grant(win_var_grant),
    .var_rdata(var_rdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .win_tone_req(win_tone_req),
    .win_tone_write(win_tone_write),
    .win_tone_addr(win_tone_addr),
    .win_tone_wdata(win_tone_wdata),
    .win_tone_wmask(win_tone_wmask),
    .win_var_req(win_var_req),
    .win_var_write(win_var_write),
    .win_var_addr(win_var_addr),
    .win_var_wdata(win_var_wdata),
    .win_var_wmask(win_var_wmask),
    .cfg_ce_shift(cfg_ce_shift),
    .data_shift_seen(data_shift_seen),
    .cfg_var_shift(cfg_var_shift),
    .cfg_k(cfg_k),
    .cfg_count_limit(cfg_count_limit),
    .replay_done(replay_done),
    .est_step_taken(est_step_taken)
  );

  // Hold both resets for the first four steps of the formal clock
  reg [2:0] step = 3'd0;

  always @($global_clock) begin
    if (step != 3'd4) step <= step + 3'd1;
  end

  // Count the rising edges of clk since the last one of pclk
  reg       clk_last = 1'b0;
  reg       pclk_last = 1'b0;
  reg [3:0] clk_edges = 4'd0;
  wire      clk_rise = clk & !clk_last;
  wire      pclk_rise = pclk & !pclk_last;

  always @($global_clock) begin
    clk_last <= clk;
    pclk_last <= pclk;
    clk_edges <= pclk_rise ? 4'd0 : clk_edges + {3'd0, clk_rise};
  end

  always @* begin
    if (step != 3'd4) begin
      assume (!rst_n);
      assume (!presetn);
    end
    assume (!scan_en);
    assume (!scan_mode);
`ifdef BOUNDED_CLOCKS
    // 125 MHz against 50 MHz gives two or three clk edges in a pclk period, and clk may stop
    assume (clk_edges <= 4'd3);
`endif
    if (step == 3'd4) assert (!replay_done || est_step_taken);
  end

endmodule
