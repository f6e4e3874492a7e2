// Update control and remapper as one unit

// The symbol numbers and the dropped-stream flag are connected where the units have them, and unused otherwise.

module window_view #(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       sweep_done,
  input  logic                       symbol_captured,
  input  logic                       captured_buffer,
  input  logic [1:0]                 captured_type,
  input  logic [3:0]                 captured_symbol,
  input  logic [1:0]                 buffer_full,
  output logic                       buffer_release,
  output logic                       release_buffer,
  output logic [1:0]                 reading_buffer,
  output logic [1:0]                 pass_bank,
  input  logic                       decided,
  input  logic [9:0]                 state_quads,
  input  logic                       decision_pending,
  output logic                       read_req,
  output logic                       read_buffer,
  output logic [8:0]                 read_addr,
  input  logic                       read_grant,
  input  logic [63:0]                rx0_rdata,
  input  logic [63:0]                rx1_rdata,
  input  logic [63:0]                rx2_rdata,
  input  logic [63:0]                rx3_rdata,
  input  logic [63:0]                est0_rdata,
  input  logic [63:0]                est1_rdata,
  input  logic [63:0]                var_rdata,
  input  logic [63:0]                tone_rdata,
  output logic [LANES-1:0]           lane_valid,
  output logic [LANES-1:0]           lane_update,
  output logic [LANES-1:0]           lane_last,
  output logic [LANES-1:0][10:0]     lane_carrier,
  output logic [LANES-1:0][15:0]     lane_y_i,
  output logic [LANES-1:0][15:0]     lane_y_q,
  output logic [LANES-1:0][15:0]     lane_h_i,
  output logic [LANES-1:0][15:0]     lane_h_q,
  output logic [LANES-1:0][14:0]     lane_var,
  output logic [LANES-1:0]           lane_notch,
  output logic [LANES-1:0][7:0]      lane_snr,
  output logic [LANES-1:0][6:0]      lane_x_i,
  output logic [LANES-1:0][6:0]      lane_x_q,
  input  logic [LANES-1:0]           lane_out_valid,
  input  logic [LANES-1:0][10:0]     lane_out_carrier,
  input  logic [LANES-1:0][63:0]     lane_out_word,
  output logic [3:0]                 pend_req,
  output logic [3:0][8:0]            pend_addr,
  output logic [3:0][63:0]           pend_wdata,
  input  logic                       dec_valid,
  output logic                       dec_ready,
  input  logic [63:0]                dec_bits,
  input  logic                       dec_last,
  input  logic [3:0]                 dec_symbol,
  output logic                       length_error,
  output logic                       stream_dropped
);

  logic                         pass_start;
  logic                         pass_data;
  logic                         pass_ce;
  logic [3:0]                   pass_symbol;
  logic [11:0]                  window_carrier;
  logic [2*LANES:0][3:0]        window_loading;
  logic [2*LANES:0]             window_available;
  logic [$clog2(LANES+1)-1:0]   extract_count;
  logic [LANES-1:0]             group_valid;
  logic [LANES-1:0]             group_bits;
  logic [LANES-1:0][6:0]        group_x_i;
  logic [LANES-1:0][6:0]        group_x_q;
  logic [10:0]                  group_start;

  decision_remapper #(
    .LANES(LANES)
  ) u_remapper (.*);

  update_control #(
    .LANES(LANES)
  ) u_update (.*);

endmodule
