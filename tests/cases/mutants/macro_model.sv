// SRAM macro for the pair proofs

// A read returns a free word, which the proof ties between two copies of the macro. The output changes only on a
// read, as in the kit's model, and a write changes nothing that this model shows. access sums up the pins so that a
// proof can check that the two copies are written alike and read the same address.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* anyseq *) logic [63:0] word;
  logic [139:0] access;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= word;
    end
  end

  assign access = {A_MEN & A_WEN, A_MEN & A_REN, A_BIST_EN, A_ADDR, A_DIN, A_BM};

endmodule
