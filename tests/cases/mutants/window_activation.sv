// Activation of the is_final[4] mutant in the remapper

// The mutant changes complete[4] only where is_final[4] is set, no beat of the pass has been seen and the pass uses
// bits, and the slots hold no more bits than are available. The lemmas below show that no run from reset gets there.
module window_activation #(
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

  window_view #(
    .LANES(LANES)
  ) u_view (.*);

  // Hold the reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic        waiting;
  logic        odd_window;
  logic        activation;

  assign waiting    = u_view.u_remapper.uses_bits & ~u_view.u_remapper.beat_seen;
  assign odd_window = u_view.u_update.window_carrier[0] & (u_view.u_update.window_carrier != 12'd2047);
  assign activation = waiting & u_view.u_remapper.is_final[4]
                    & (u_view.u_remapper.need[4] <= u_view.u_remapper.bits_available);

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    assert (!waiting || (u_view.u_remapper.read_position == 7'd75));
    assert (u_view.u_update.extract_offset[0] == u_view.u_update.window_carrier[0]);
    assert (!(waiting && odd_window) || (u_view.u_update.window_available[0] && (u_view.u_update.window_loading[0] != 4'd0)));
    assert (!activation);
  end

endmodule
