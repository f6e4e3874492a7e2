// Power-up unknown check testbench

`timescale 1ns/1ps

module xcheck_tb;
  localparam real CLK_PERIOD = 8.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 3000;
  localparam int READY_LIMIT = 2500;
  localparam int REPORT_LIMIT = 20;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  logic fft_valid = 0;
  logic fft_first = 0;
  logic [63:0] fft_data = 0;
  logic [1:0] fft_type = 0;
  logic [3:0] fft_symbol = 0;
  wire fft_ready;
  logic dec_valid = 0;
  logic dec_last = 0;
  logic [3:0] dec_symbol = 0;
  logic [63:0] dec_bits = 0;
  wire dec_ready;
  wire eq_valid;
  wire eq_first;
  wire [95:0] eq_data;
  logic eq_ready = 1;
  wire tm_valid;
  wire tm_first;
  wire [15:0] tm_snr;
  logic tm_ready = 1;
  logic [11:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  channel_estimator dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // Sample the outputs mid-cycle once the reset has acted
  bit checking = 0;
  int unknown = 0;
  int samples = 0;
  int ready_cycle = -1;
  int cycle = 0;

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) $display("XCHECK X %0t %s", $time, name);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      samples++;
      sample("fft_ready", fft_ready);
      sample("dec_ready", dec_ready);
      sample("eq_valid", eq_valid);
      sample("eq_first", eq_first);
      sample("tm_valid", tm_valid);
      sample("tm_first", tm_first);
      if (ready_cycle < 0 && fft_ready === 1'b1) ready_cycle = cycle;
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
    end
  end

  // Read one register over APB and wait for its response
  task automatic apb_read(logic [11:0] address, string name);
    int waited = 0;
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel <= 1;
    apb_pwrite <= 0;
    @(posedge pclk);
    apb_penable <= 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 1000);
    $display("XCHECK READ %s ready=%b error=%b data=%h after %0d cycles", name, apb_pready, apb_pslverr,
             apb_prdata, waited);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // Power up unknown, reset both domains for a few cycles, then idle and read two registers
  initial begin
    repeat (2) @(posedge pclk);
    #1;
    rst_n = 0;
    presetn = 0;
    $display("XCHECK RESET asserted at %0t", $time);
    #(CLK_PERIOD);
    checking = 1;
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    rst_n = 1;
    presetn = 1;
    $display("XCHECK RESET released at %0t", $time);
    apb_read(12'h000, "ID");
    wait (ready_cycle >= 0 || cycle > READY_LIMIT);
    apb_read(12'h010, "STATUS");
    while (cycle < RUN_CYCLES) @(posedge clk);
    $display("XCHECK READY %0d", ready_cycle);
    $display("XCHECK END samples=%0d unknown=%0d", samples, unknown);
    $finish;
  end
endmodule
