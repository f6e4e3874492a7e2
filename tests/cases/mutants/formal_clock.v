// Clock of a single-clock proof

// The clock toggles in every step of the formal time, so no step passes without an edge.
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
