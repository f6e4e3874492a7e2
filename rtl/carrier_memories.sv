// Carrier memories

module carrier_memories (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             sweep_done,

  // Capture writes
  input  logic             capture_req,
  input  logic [1:0]       capture_macro,
  input  logic [8:0]       capture_addr,
  input  logic [63:0]      capture_wdata,

  // Update reads of one quad
  input  logic             update_req,
  input  logic             update_buffer,
  input  logic [8:0]       update_addr,
  output logic             update_grant,

  // Received words read again after a takeover
  input  logic             refetch_req,
  input  logic             refetch_buffer,
  input  logic [8:0]       refetch_addr,

  // Lane writes
  input  logic [3:0]       lane_req,
  input  logic [3:0][8:0]  lane_addr,
  input  logic [3:0][63:0] lane_wdata,

  // Commit
  input  logic [3:0]       commit_pend_req,
  input  logic [8:0]       commit_pend_addr,
  output logic [3:0]       commit_pend_grant,
  input  logic             commit_state_req,
  input  logic             commit_state_write,
  input  logic [8:0]       commit_state_addr,
  input  logic [63:0]      commit_est0_wdata,
  input  logic [63:0]      commit_est1_wdata,
  input  logic [63:0]      commit_var_wdata,
  input  logic [63:0]      commit_var_wmask,
  input  logic [63:0]      commit_tone_wdata,
  input  logic [63:0]      commit_tone_wmask,
  output logic             commit_state_grant,

  // Table window
  input  logic             win_tone_req,
  input  logic             win_tone_write,
  input  logic [8:0]       win_tone_addr,
  input  logic [63:0]      win_tone_wdata,
  input  logic [63:0]      win_tone_wmask,
  output logic             win_tone_grant,
  input  logic             win_var_req,
  input  logic             win_var_write,
  input  logic [8:0]       win_var_addr,
  input  logic [63:0]      win_var_wdata,
  input  logic [63:0]      win_var_wmask,
  output logic             win_var_grant,

  // Read data
  output logic [63:0]      rx0_rdata,
  output logic [63:0]      rx1_rdata,
  output logic [63:0]      rx2_rdata,
  output logic [63:0]      rx3_rdata,
  output logic [63:0]      est0_rdata,
  output logic [63:0]      est1_rdata,
  output logic [63:0]      var_rdata,
  output logic [63:0]      tone_rdata,
  output logic [63:0]      pend0_rdata,
  output logic [63:0]      pend1_rdata,
  output logic [63:0]      pend2_rdata,
  output logic [63:0]      pend3_rdata
);

  localparam logic [63:0] ALL_BITS = '1;
  localparam logic [63:0] VARIANCE_CLEAR = {4{16'h7fff}};

  // Sweep the state tables after reset
  logic [8:0] sweep_addr;
  logic       sweep_req;

  assign sweep_req = ~sweep_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_req) begin
      sweep_addr <= sweep_addr + 9'd1;
      sweep_done <= sweep_addr == 9'd511;
    end
  end

  // Receive buffers, capture before the update
  logic [3:0]       rx_req;
  logic [3:0]       rx_write;
  logic [3:0][8:0]  rx_addr;
  logic [3:0][63:0] rx_wdata;
  logic [3:0][63:0] rx_wmask;
  logic [3:0][2:0]  rx_grant;

  for (genvar macro = 0; macro < 4; macro++) begin : g_rx_arbiter
    macro_arbiter #(
      .REQUESTERS(3)
    ) u_arbiter (
      .req        ({refetch_req & (refetch_buffer == 1'(macro / 2)), update_req & (update_buffer == 1'(macro / 2)),
                    capture_req & (capture_macro == 2'(macro))}),
      .write      (3'b001),
      .addr       ({refetch_addr, update_addr, capture_addr}),
      .wdata      ({64'd0, 64'd0, capture_wdata}),
      .wmask      ({64'd0, 64'd0, ALL_BITS}),
      .grant      (rx_grant[macro]),
      .macro_req  (rx_req[macro]),
      .macro_write(rx_write[macro]),
      .macro_addr (rx_addr[macro]),
      .macro_wdata(rx_wdata[macro]),
      .macro_wmask(rx_wmask[macro])
    );
  end

  sram_512x64 u_rx0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(rx_req[0]), .write(rx_write[0]), .addr(rx_addr[0]), .wdata(rx_wdata[0]), .wmask(rx_wmask[0]),
    .rdata(rx0_rdata)
  );

  sram_512x64 u_rx1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(rx_req[1]), .write(rx_write[1]), .addr(rx_addr[1]), .wdata(rx_wdata[1]), .wmask(rx_wmask[1]),
    .rdata(rx1_rdata)
  );

  sram_512x64 u_rx2 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(rx_req[2]), .write(rx_write[2]), .addr(rx_addr[2]), .wdata(rx_wdata[2]), .wmask(rx_wmask[2]),
    .rdata(rx2_rdata)
  );

  sram_512x64 u_rx3 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(rx_req[3]), .write(rx_write[3]), .addr(rx_addr[3]), .wdata(rx_wdata[3]), .wmask(rx_wmask[3]),
    .rdata(rx3_rdata)
  );

  // Estimate, in the order sweep, commit, update
  logic [1:0]       est_req;
  logic [1:0]       est_write;
  logic [1:0][8:0]  est_addr;
  logic [1:0][63:0] est_wdata;
  logic [1:0][63:0] est_wmask;
  logic [1:0][2:0]  est_grant;

  macro_arbiter #(
    .REQUESTERS(3)
  ) u_est0_arbiter (
    .req        ({update_req, commit_state_req, sweep_req}),
    .write      ({1'b0, commit_state_write, 1'b1}),
    .addr       ({update_addr, commit_state_addr, sweep_addr}),
    .wdata      ({64'd0, commit_est0_wdata, 64'd0}),
    .wmask      ({64'd0, ALL_BITS, ALL_BITS}),
    .grant      (est_grant[0]),
    .macro_req  (est_req[0]),
    .macro_write(est_write[0]),
    .macro_addr (est_addr[0]),
    .macro_wdata(est_wdata[0]),
    .macro_wmask(est_wmask[0])
  );

  macro_arbiter #(
    .REQUESTERS(3)
  ) u_est1_arbiter (
    .req        ({update_req, commit_state_req, sweep_req}),
    .write      ({1'b0, commit_state_write, 1'b1}),
    .addr       ({update_addr, commit_state_addr, sweep_addr}),
    .wdata      ({64'd0, commit_est1_wdata, 64'd0}),
    .wmask      ({64'd0, ALL_BITS, ALL_BITS}),
    .grant      (est_grant[1]),
    .macro_req  (est_req[1]),
    .macro_write(est_write[1]),
    .macro_addr (est_addr[1]),
    .macro_wdata(est_wdata[1]),
    .macro_wmask(est_wmask[1])
  );

  sram_512x64 u_est0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(est_req[0]), .write(est_write[0]), .addr(est_addr[0]), .wdata(est_wdata[0]), .wmask(est_wmask[0]),
    .rdata(est0_rdata)
  );

  sram_512x64 u_est1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(est_req[1]), .write(est_write[1]), .addr(est_addr[1]), .wdata(est_wdata[1]), .wmask(est_wmask[1]),
    .rdata(est1_rdata)
  );

  // Variance and tone, with the window last
  logic        var_req;
  logic        var_write;
  logic [8:0]  var_addr;
  logic [63:0] var_wdata;
  logic [63:0] var_wmask;
  logic [3:0]  var_grant;
  logic        tone_req;
  logic        tone_write;
  logic [8:0]  tone_addr;
  logic [63:0] tone_wdata;
  logic [63:0] tone_wmask;
  logic [3:0]  tone_grant;

  macro_arbiter #(
    .REQUESTERS(4)
  ) u_var_arbiter (
    .req        ({win_var_req, update_req, commit_state_req, sweep_req}),
    .write      ({win_var_write, 1'b0, commit_state_write, 1'b1}),
    .addr       ({win_var_addr, update_addr, commit_state_addr, sweep_addr}),
    .wdata      ({win_var_wdata, 64'd0, commit_var_wdata, VARIANCE_CLEAR}),
    .wmask      ({win_var_wmask, 64'd0, commit_var_wmask, ALL_BITS}),
    .grant      (var_grant),
    .macro_req  (var_req),
    .macro_write(var_write),
    .macro_addr (var_addr),
    .macro_wdata(var_wdata),
    .macro_wmask(var_wmask)
  );

  macro_arbiter #(
    .REQUESTERS(4)
  ) u_tone_arbiter (
    .req        ({win_tone_req, update_req, commit_state_req, sweep_req}),
    .write      ({win_tone_write, 1'b0, commit_state_write, 1'b1}),
    .addr       ({win_tone_addr, update_addr, commit_state_addr, sweep_addr}),
    .wdata      ({win_tone_wdata, 64'd0, commit_tone_wdata, 64'd0}),
    .wmask      ({win_tone_wmask, 64'd0, commit_tone_wmask, ALL_BITS}),
    .grant      (tone_grant),
    .macro_req  (tone_req),
    .macro_write(tone_write),
    .macro_addr (tone_addr),
    .macro_wdata(tone_wdata),
    .macro_wmask(tone_wmask)
  );

  sram_512x64 u_var (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(var_req), .write(var_write), .addr(var_addr), .wdata(var_wdata), .wmask(var_wmask),
    .rdata(var_rdata)
  );

  sram_512x64 u_tone (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(tone_req), .write(tone_write), .addr(tone_addr), .wdata(tone_wdata), .wmask(tone_wmask),
    .rdata(tone_rdata)
  );

  assign win_var_grant = var_grant[3];
  assign win_tone_grant = tone_grant[3];

  // Pending updates, lane writes before commit reads
  logic [3:0]       pend_req;
  logic [3:0]       pend_write;
  logic [3:0][8:0]  pend_addr;
  logic [3:0][63:0] pend_wdata;
  logic [3:0][63:0] pend_wmask;
  logic [3:0][1:0]  pend_grant;

  for (genvar macro = 0; macro < 4; macro++) begin : g_pend_arbiter
    macro_arbiter #(
      .REQUESTERS(2)
    ) u_arbiter (
      .req        ({commit_pend_req[macro], lane_req[macro]}),
      .write      (2'b01),
      .addr       ({commit_pend_addr, lane_addr[macro]}),
      .wdata      ({64'd0, lane_wdata[macro]}),
      .wmask      ({64'd0, ALL_BITS}),
      .grant      (pend_grant[macro]),
      .macro_req  (pend_req[macro]),
      .macro_write(pend_write[macro]),
      .macro_addr (pend_addr[macro]),
      .macro_wdata(pend_wdata[macro]),
      .macro_wmask(pend_wmask[macro])
    );

    assign commit_pend_grant[macro] = pend_grant[macro][1];
  end

  sram_512x64 u_pend0 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(pend_req[0]), .write(pend_write[0]), .addr(pend_addr[0]), .wdata(pend_wdata[0]), .wmask(pend_wmask[0]),
    .rdata(pend0_rdata)
  );

  sram_512x64 u_pend1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(pend_req[1]), .write(pend_write[1]), .addr(pend_addr[1]), .wdata(pend_wdata[1]), .wmask(pend_wmask[1]),
    .rdata(pend1_rdata)
  );

  sram_512x64 u_pend2 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(pend_req[2]), .write(pend_write[2]), .addr(pend_addr[2]), .wdata(pend_wdata[2]), .wmask(pend_wmask[2]),
    .rdata(pend2_rdata)
  );

  sram_512x64 u_pend3 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .req(pend_req[3]), .write(pend_write[3]), .addr(pend_addr[3]), .wdata(pend_wdata[3]), .wmask(pend_wmask[3]),
    .rdata(pend3_rdata)
  );

  // Combine the grants of the multi-macro accesses
  assign update_grant = (update_buffer ? (rx_grant[2][1] & rx_grant[3][1]) : (rx_grant[0][1] & rx_grant[1][1]))
                      & est_grant[0][2] & est_grant[1][2] & var_grant[2] & tone_grant[2];
  assign commit_state_grant = est_grant[0][1] & est_grant[1][1] & var_grant[1] & tone_grant[1];

  // Check that unit writes always win and the sweep runs alone
  for (genvar macro = 0; macro < 4; macro++) begin : g_check_rx
    refetch_granted: assert property (@(posedge clk) disable iff (!rst_n)
      !(refetch_req && (refetch_buffer == 1'(macro / 2))) || rx_grant[macro][2]);
  end
  capture_write_granted: assert property (@(posedge clk) disable iff (!rst_n)
    !capture_req || rx_grant[capture_macro][0]);
  commit_write_granted: assert property (@(posedge clk) disable iff (!rst_n)
    !(commit_state_req && commit_state_write) || commit_state_grant);
  for (genvar macro = 0; macro < 4; macro++) begin : g_check_pend
    lane_write_granted: assert property (@(posedge clk) disable iff (!rst_n)
      !lane_req[macro] || pend_grant[macro][0]);
  end
  sweep_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !sweep_req || (!(capture_req || update_req || (|lane_req) || (|commit_pend_req) || commit_state_req)));

endmodule
