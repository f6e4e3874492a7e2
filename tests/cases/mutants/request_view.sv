// Register file with the crossing and the core registers

// The rest of the design sees the APB register file only through its APB response and the request it sends into
// the crossing. The view shows both, with the core's registers behind the crossing that drive core_up and core_ready.
module request_view (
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
  output logic        request_launch,
  output logic [3:0]  request_code,
  output logic [31:0] request_data,
  output logic [12:0] request_window,
  output logic        request_cancel,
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
  output logic [3:0]  cfg_data_shift,
  output logic [3:0]  cfg_var_shift,
  output logic [7:0]  cfg_k,
  output logic [11:0] cfg_count_limit,
  output logic        replay_done
);

  logic        core_rst_n;
  logic        apb_rst_n;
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

endmodule
