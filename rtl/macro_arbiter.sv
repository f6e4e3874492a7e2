// Fixed-priority macro arbiter

module macro_arbiter #(
  parameter int REQUESTERS = 2
) (
  input  logic [REQUESTERS-1:0]        req,
  input  logic [REQUESTERS-1:0]        write,
  input  logic [REQUESTERS-1:0][8:0]   addr,
  input  logic [REQUESTERS-1:0][63:0]  wdata,
  input  logic [REQUESTERS-1:0][63:0]  wmask,
  output logic [REQUESTERS-1:0]        grant,
  output logic                         macro_req,
  output logic                         macro_write,
  output logic [8:0]                   macro_addr,
  output logic [63:0]                  macro_wdata,
  output logic [63:0]                  macro_wmask
);

  // Grant the lowest index, then select its request with an AND-OR
  always_comb begin
    logic taken;
    taken = 1'b0;
    macro_write = 1'b0;
    macro_addr = '0;
    macro_wdata = '0;
    macro_wmask = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      grant[index] = req[index] & ~taken;
      taken = taken | req[index];
      macro_write = macro_write | (grant[index] & write[index]);
      macro_addr = macro_addr | ({9{grant[index]}} & addr[index]);
      macro_wdata = macro_wdata | ({64{grant[index]}} & wdata[index]);
      macro_wmask = macro_wmask | ({64{grant[index]}} & wmask[index]);
    end
    macro_req = taken;
  end

endmodule
