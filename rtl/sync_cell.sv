// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  sg13g2_dfrbpq_1 u_stage1 (
    .D      (d),
    .CLK    (clk),
    .RESET_B(rst_n),
    .Q      (stage1)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .D      (stage1),
    .CLK    (clk),
    .RESET_B(rst_n),
    .Q      (q)
  );

endmodule
