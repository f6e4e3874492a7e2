// Remapper against loadings it may not use

// Two copies of the remapper take the same inputs, except that the loadings of the window slots that are not
// available are free in each. The copies then differ only in the points and bit flags that the group register takes
// for a lane left out of the group, which update control loads into a lane only with group_valid.
module remapper_window #(
  parameter int LANES = 2
) (
  input  logic                   dec_valid,
  input  logic [63:0]            dec_bits,
  input  logic                   dec_last,
  input  logic [3:0]             dec_symbol,
  input  logic                   pass_start,
  input  logic                   pass_data,
  input  logic                   pass_ce,
  input  logic [3:0]             pass_symbol,
  input  logic [11:0]            window_carrier,
  input  logic [2*LANES:0][3:0]  window_loading,
  input  logic [2*LANES:0][3:0]  other_loading,
  input  logic [2*LANES:0]       window_available
);

  localparam int WINDOW = 2 * LANES + 1;

  logic clk;
  logic rst_n;

  formal_clock u_clock (.clk);

  // Outputs of a copy of the remapper
  typedef struct packed {
    logic                         dec_ready;
    logic [$clog2(LANES+1)-1:0]   extract_count;
    logic [LANES-1:0]             group_valid;
    logic [10:0]                  group_start;
    logic                         length_error;
    logic                         stream_dropped;
  } remap_out_t;

  remap_out_t             first;
  remap_out_t             second;
  logic [LANES-1:0]       first_bits;
  logic [LANES-1:0]       second_bits;
  logic [LANES-1:0][6:0]  first_x_i;
  logic [LANES-1:0][6:0]  second_x_i;
  logic [LANES-1:0][6:0]  first_x_q;
  logic [LANES-1:0][6:0]  second_x_q;
  logic [2*LANES:0][3:0]  second_loading;

  // Give the second copy other loadings where a slot is not available
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      second_loading[slot] = window_available[slot] ? window_loading[slot] : other_loading[slot];
    end
  end

  decision_remapper #(
    .LANES(LANES)
  ) u_first (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .dec_valid       (dec_valid),
    .dec_ready       (first.dec_ready),
    .dec_bits        (dec_bits),
    .dec_last        (dec_last),
    .dec_symbol      (dec_symbol),
    .pass_start      (pass_start),
    .pass_data       (pass_data),
    .pass_ce         (pass_ce),
    .pass_symbol     (pass_symbol),
    .window_carrier  (window_carrier),
    .window_loading  (window_loading),
    .window_available(window_available),
    .extract_count   (first.extract_count),
    .group_valid     (first.group_valid),
    .group_bits      (first_bits),
    .group_x_i       (first_x_i),
    .group_x_q       (first_x_q),
    .group_start     (first.group_start),
    .length_error    (first.length_error),
    .stream_dropped  (first.stream_dropped)
  );

  decision_remapper #(
    .LANES(LANES)
  ) u_second (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .dec_valid       (dec_valid),
    .dec_ready       (second.dec_ready),
    .dec_bits        (dec_bits),
    .dec_last        (dec_last),
    .dec_symbol      (dec_symbol),
    .pass_start      (pass_start),
    .pass_data       (pass_data),
    .pass_ce         (pass_ce),
    .pass_symbol     (pass_symbol),
    .window_carrier  (window_carrier),
    .window_loading  (second_loading),
    .window_available(window_available),
    .extract_count   (second.extract_count),
    .group_valid     (second.group_valid),
    .group_bits      (second_bits),
    .group_x_i       (second_x_i),
    .group_x_q       (second_x_q),
    .group_start     (second.group_start),
    .length_error    (second.length_error),
    .stream_dropped  (second.stream_dropped)
  );

  // Reset both copies until the first clock edge
  // A later reset takes both back to the same state, so one reset covers every run.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  always @* begin
    assert (first == second);
    assert ({u_first.beat_bits, u_first.carry_bits, u_first.beat_symbol, u_first.stream_start, u_first.beat_first,
             u_first.read_position, u_first.beat_seen, u_first.beat_last, u_first.short_seen, u_first.pass_done,
             u_first.dropping, u_first.beat_open, u_first.beat_age, u_first.beat_carriers,
             u_first.last_extraction_age, u_first.beat_held, u_first.u_reference.state}
            == {u_second.beat_bits, u_second.carry_bits, u_second.beat_symbol, u_second.stream_start,
                u_second.beat_first, u_second.read_position, u_second.beat_seen, u_second.beat_last,
                u_second.short_seen, u_second.pass_done, u_second.dropping, u_second.beat_open, u_second.beat_age,
                u_second.beat_carriers, u_second.last_extraction_age, u_second.beat_held,
                u_second.u_reference.state});
    for (int lane = 0; lane < LANES; lane++) begin
`ifdef EVERY_LANE
      // Fails: a lane left out of the group takes the points of a slot that is not available
      assert ({first_bits[lane], first_x_i[lane], first_x_q[lane]}
              == {second_bits[lane], second_x_i[lane], second_x_q[lane]});
`else
      assert (!first.group_valid[lane] || ({first_bits[lane], first_x_i[lane], first_x_q[lane]}
                                           == {second_bits[lane], second_x_i[lane], second_x_q[lane]}));
`endif
    end
  end

endmodule
