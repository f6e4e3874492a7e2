// Rules of a pass through update control

// These hold over update control, the remapper, the lanes and the impulse detector from reset. pass_drain proves
// them with ASSUME = 0, and the pair proofs take them as given with ASSUME = 1. A pass starts only when no quad read
// is in flight, so pass_buffer holds from each read until its quad enters the queue. decided comes from the lanes
// after the last carrier, which the remapper takes only once quad 511 is in the queue. The count of carriers taken
// is carried against the count of quads read through the pass.
module pass_rules #(
  parameter bit ASSUME = 1'b0,
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pass_start,
  input  logic                   pass_active,
  input  logic                   pass_done,
  input  logic [1:0]             read_pipe,
  input  logic [9:0]             read_quad,
  input  logic [2:0]             fifo_count,
  input  logic                   fifo_pop,
  input  logic [3:0]             extract_offset,
  input  logic [11:0]            window_carrier,
  input  logic [LANES-1:0]       group_valid,
  input  logic [10:0]            group_start,
  input  logic [LANES-1:0][$clog2(LANES)-1:0] lane_offset,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_last,
  input  logic [LANES-1:0][4:0]  stage_last,
  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0]       lane_out_last,
  input  logic                   decided
);

  // Count the carriers of the quads that have left the queue, plus the offset into its head
  logic [12:0] carriers_queued;

  assign carriers_queued = 13'd4 * (13'(read_quad) - 13'(read_pipe[0]) - 13'(read_pipe[1]) - 13'(fifo_count))
                         + 13'(extract_offset);

  // Follow the last carrier from the remapper to decided
  logic [LANES-1:0] group_last;
  logic [4:0]       stage_any;
  logic [8:0]       last_stage;

  always_comb begin
    stage_any = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_last[lane] = group_valid[lane] & ((group_start + 11'(lane_offset[lane])) == 11'd2047);
      stage_any = stage_any | stage_last[lane];
    end
  end

  assign last_stage = {decided, |(lane_out_valid & lane_out_last), stage_any, |(lane_valid & lane_last), |group_last};

  // Hold the reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic [13:0] rules;

  assign rules[0]  = read_quad <= 10'd512;
  assign rules[1]  = 13'(fifo_count) + 13'(read_pipe[0]) + 13'(read_pipe[1]) <= 13'(read_quad);
  assign rules[2]  = 4'(fifo_count) + 4'(read_pipe[0]) + 4'(read_pipe[1]) <= 4'd3;
  assign rules[3]  = carriers_queued == 13'(window_carrier);
  assign rules[4]  = extract_offset <= 4'd5;
  assign rules[5]  = fifo_pop == (extract_offset >= 4'd4);
  assign rules[6]  = (group_valid == '0) || (fifo_count != 3'd0);
  assign rules[7]  = !pass_done || ((read_quad == 10'd512) && (read_pipe == 2'd0) && (window_carrier == 12'd2048));
  assign rules[8]  = !pass_active || !pass_done || (last_stage != '0);
  assign rules[9]  = (last_stage & (last_stage - 9'd1)) == '0;
  assign rules[10] = !last_stage[0] || (pass_active && pass_done && (fifo_count == 3'd1) && (extract_offset == 4'd4));
  assign rules[11] = (last_stage[8:1] == '0) || (pass_active && pass_done && (fifo_count == 3'd0)
                                                 && (extract_offset == 4'd0) && (group_valid == '0));
  assign rules[12] = pass_active || ((fifo_count == 3'd0) && (read_pipe == 2'd0) && (extract_offset == 4'd0)
                                     && (group_valid == '0) && (last_stage == '0));
  assign rules[13] = !pass_start || (read_pipe == 2'd0);

  always @* begin
    if (started && rst_n) begin
      if (ASSUME) begin
        assume (&rules);
      end else begin
        assert (rules[0]);
        assert (rules[1]);
        assert (rules[2]);
        assert (rules[3]);
        assert (rules[4]);
        assert (rules[5]);
        assert (rules[6]);
        assert (rules[7]);
        assert (rules[8]);
        assert (rules[9]);
        assert (rules[10]);
        assert (rules[11]);
        assert (rules[12]);
        assert (rules[13]);
      end
    end
  end

endmodule
