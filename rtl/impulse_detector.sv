// Impulse detector

module impulse_detector #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0] lane_flag,
  input  logic [LANES-1:0] lane_last,
  input  logic             length_error,
  input  logic             takeover,
  input  logic [11:0]      cfg_count_limit,
  output logic             decided,
  output logic             masked,
  output logic [11:0]      count
);

  // Count the flags of this lane group
  logic [11:0] group_flags;

  always_comb begin
    group_flags = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_flags = group_flags + 12'(lane_valid[lane] && lane_flag[lane]);
    end
  end

  logic        pass_end;
  logic [11:0] tally;
  logic [11:0] total;

  assign pass_end = |(lane_valid & lane_last);
  assign total = tally + group_flags;

  // Accumulate and decide
  // The tally restarts in the cycle after the last carrier, because the next
  // pass can follow without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tally <= '0;
      decided <= 1'b0;
      masked <= 1'b0;
      count <= '0;
    end else begin
      assert (((lane_valid & lane_last) & ((lane_valid & lane_last) - 1'b1)) == '0);
      assert (total <= 12'd2048);
      assert (!takeover || ((tally == '0) && (lane_valid == '0)));
      decided <= pass_end | takeover;
      if (takeover) begin
        masked <= 1'b1;
        count <= '0;
      end else if (pass_end) begin
        tally <= '0;
        masked <= length_error || (total > cfg_count_limit);
        count <= total;
      end else begin
        tally <= total;
      end
    end
  end

endmodule
