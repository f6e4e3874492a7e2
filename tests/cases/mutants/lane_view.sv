// Update lane as its readers see it

// The impulse detector counts a lane's flag only with its valid, and the pending arbiter passes a lane's word to
// the macro only under the lane's request, which needs the valid. The flag and the word count only in those cycles.
// The view holds scan_en at 0, as in functional mode.
module lane_view (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_update,
  input  logic               in_ce,
  input  logic               in_last,
  input  logic [10:0]        in_carrier,
  input  logic signed [15:0] in_y_i,
  input  logic signed [15:0] in_y_q,
  input  logic signed [15:0] in_h_i,
  input  logic signed [15:0] in_h_q,
  input  logic [14:0]        in_var,
  input  logic               in_notch,
  input  logic [7:0]         in_snr,
  input  logic signed [6:0]  in_x_i,
  input  logic signed [6:0]  in_x_q,
  input  logic [3:0]         cfg_ce_shift,
  input  logic [3:0]         cfg_data_shift,
  input  logic [3:0]         cfg_var_shift,
  input  logic [7:0]         cfg_k,
  output logic               out_valid,
  output logic               out_last,
  output logic [10:0]        out_carrier,
  output logic [63:0]        word_seen,
  output logic               flag_seen
);

  logic [63:0] out_word;
  logic        out_flag;

  update_lane u_lane (
    .scan_en(1'b0),
    .*
  );

  assign word_seen = out_valid ? out_word : 64'd0;
  assign flag_seen = out_valid & out_flag;

endmodule
