// Single-port 512x64 memory

module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        read_request;
  logic        read_delayed;
  logic        clk_rdata;
  logic [63:0] macro_dout;

  assign read_request = req & ~write;

  // Park the test port of the macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (req),
    .A_WEN      (req & write),
    .A_REN      (read_request),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       (wmask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // Register the read data in the cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
    end else begin
      read_delayed <= read_request;
    end
  end

  clock_gate u_cg_rdata (
    .clk        (clk),
    .enable     (read_delayed),
    .test_enable(scan_en),
    .gclk       (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 64'd0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
