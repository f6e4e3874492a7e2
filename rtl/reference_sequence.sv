// Reference sequence generator

module reference_sequence #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic                 advance,
  output logic [2*LANES-1:0]   bits
);

  localparam int STEPS = 2 * LANES;

  logic [14:0] state;

  // Unroll the steps of one group
  // Step n reads bits 14-n and 13-n of the group's start state, which holds for up to 14 steps.
  always_comb begin
    for (int step = 0; step < STEPS; step++) begin
      bits[step] = state[14 - step] ^ state[13 - step];
    end
  end

  // Shift the group's bits in, first bit highest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '1;
    end else if (restart) begin
      state <= '1;
    end else if (advance) begin
      for (int step = 0; step < STEPS; step++) begin
        state[STEPS - 1 - step] <= bits[step];
      end
      state[14:STEPS] <= state[14-STEPS:0];
    end
  end

endmodule
