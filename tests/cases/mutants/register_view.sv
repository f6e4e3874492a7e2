// Register path as the core's readers see it

// The update lanes read cfg_data_shift only during a pass, and a pass needs a captured symbol, which capture takes
// only once replay_done is set after the last core reset. The shift counts only while replay_done is 1.
// est_step_taken shows whether the core has taken an EST_STEP command since its last reset.
module register_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        sweep_done,
  input  logic        decided,
  input  logic        masked,
  input  logic        length_error,
  input  logic [11:0] flag_count,
  input  logic        stream_dropped,
  input  logic        bank0_busy,
  input  logic        bank1_busy,
  output logic        win_tone_req,
  output logic        win_tone_write,
  output logic [8:0]  win_tone_addr,
  output logic [63:0] win_tone_wdata,
  output logic [63:0] win_tone_wmask,
  input  logic        win_tone_grant,
  input  logic [63:0] tone_rdata,
  output logic        win_var_req,
  output logic        win_var_write,
  output logic [8:0]  win_var_addr,
  output logic [63:0] win_var_wdata,
  output logic [63:0] win_var_wmask,
  input  logic        win_var_grant,
  input  logic [63:0] var_rdata,
  output logic [3:0]  cfg_ce_shift,
  output logic [3:0]  data_shift_seen,
  output logic [3:0]  cfg_var_shift,
  output logic [7:0]  cfg_k,
  output logic [11:0] cfg_count_limit,
  output logic        replay_done,
  output logic        est_step_taken
);

  logic        core_rst_n;
  logic        apb_rst_n;
  logic [3:0]  cfg_data_shift;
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

  apb_registers u_apb (
    .presetn(apb_rst_n),
    .*
  );

  config_crossing u_crossing (
    .presetn(apb_rst_n),
    .rst_n  (core_rst_n),
    .*
  );

  core_registers u_core_registers (
    .rst_n              (core_rst_n),
    .symbol_decided     (decided),
    .symbol_masked      (masked),
    .symbol_length_error(length_error),
    .symbol_count       (flag_count),
    .*
  );

  assign data_shift_seen = replay_done ? cfg_data_shift : 4'd0;

  // Record an EST_STEP command taken since the last core reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      est_step_taken <= 1'b0;
    end else if (u_core_registers.write_est_step) begin
      est_step_taken <= 1'b1;
    end
  end

endmodule
