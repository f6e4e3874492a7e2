// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD = 40.0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic scan_en = 1;
  logic scan_mode = 1;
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
  logic eq_ready = 0;
  wire tm_valid;
  wire tm_first;
  wire [15:0] tm_snr;
  logic tm_ready = 0;
  logic [11:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  channel_estimator dut (.*);

  logic [7:0] pattern [0:MAX_CYCLES-1];
  int cycles;
  string file;
  bit pclk_first;

  // Shift one pattern bit a chain each cycle, and sample scan_out just before the edges
  initial begin
    pclk_first = $test$plusargs("pclk_first");
    if (!$value$plusargs("patterns=%s", file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR missing +patterns or +cycles");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles", cycles);
      $finish;
    end
    $readmemb(file, pattern, 0, cycles - 1);
    #(PERIOD);
    // Raise the two clocks 5 ns apart, in either order, so that a chain that passes between domains
    // loses or repeats a bit
    for (int n = 0; n < cycles; n++) begin
      scan_in = pattern[n];
      #(PERIOD * 3 / 8);
      $display("SHIFT %0d %b", n, scan_out);
      #(PERIOD / 8);
      if (pclk_first) pclk = 1;
      else clk = 1;
      #(PERIOD / 8);
      if (pclk_first) clk = 1;
      else pclk = 1;
      #(PERIOD / 4);
      clk = 0;
      pclk = 0;
      #(PERIOD / 8);
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end
endmodule
