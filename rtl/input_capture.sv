// Input capture

module input_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FFT stream
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [63:0] fft_data,
  input  logic [1:0]  fft_type,
  input  logic [3:0]  fft_symbol,
  input  logic        fft_first,
  input  logic        replay_done,

  // Receive buffer writes
  output logic        capture_req,
  output logic [1:0]  capture_macro,
  output logic [8:0]  capture_addr,
  output logic [63:0] capture_wdata,

  // Buffers toward the update
  output logic        symbol_captured,
  output logic        captured_buffer,
  output logic [1:0]  captured_type,
  output logic [3:0]  captured_symbol,
  output logic [1:0]  buffer_full,
  input  logic        buffer_release,
  input  logic        release_buffer,
  input  logic [1:0]  reading_buffer,

  // Loading banks in use
  input  logic [1:0]  pass_bank,
  output logic        bank0_busy,
  output logic        bank1_busy
);

  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  logic            capturing;
  logic            capture_buffer;
  logic [1:0]      capture_type;
  logic [3:0]      capture_symbol;
  logic [9:0]      beat_index;
  logic [1:0][1:0] buffer_type;

  logic            transfer;
  logic            keep;
  logic            target_buffer;
  logic            beat_buffer;
  logic [9:0]      this_index;
  logic            completes;
  logic [1:0]      full_set;
  logic [1:0]      full_clear;
  logic [1:0]      full_next;
  logic            clk_west;

  // Place each beat in its symbol
  // A first beat during a capture takes over that capture's buffer, so the short symbol is dropped.
  assign transfer = fft_valid & fft_ready;
  assign target_buffer = capturing ? capture_buffer : buffer_full[0];
  assign keep = fft_first ? (fft_type != TYPE_RESERVED) : capturing;
  assign beat_buffer = fft_first ? target_buffer : capture_buffer;
  assign this_index = fft_first ? 10'd0 : beat_index;
  assign completes = transfer & keep & (this_index == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      capture_buffer <= 1'b0;
      capture_type <= 2'd0;
      capture_symbol <= 4'd0;
      beat_index <= '0;
    end else if (transfer) begin
      if (fft_first) begin
        capturing <= keep;
        capture_buffer <= target_buffer;
        capture_type <= fft_type;
        capture_symbol <= fft_symbol;
        beat_index <= 10'd1;
      end else if (capturing) begin
        capturing <= ~completes;
        beat_index <= beat_index + 10'd1;
      end
    end
  end

  // Mark full buffers until the update has read them
  assign full_set = {2{completes}} & {beat_buffer, ~beat_buffer};
  assign full_clear = {2{buffer_release}} & {release_buffer, ~release_buffer};
  assign full_next = (buffer_full | full_set) & ~full_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      buffer_type <= '0;
      fft_ready <= 1'b0;
    end else begin
      buffer_full <= full_next;
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (full_set[buffer]) begin
          buffer_type[buffer] <= capture_type;
        end
      end
      fft_ready <= replay_done & ~(&full_next);
    end
  end

  // Register the write of the beat
  clock_gate u_cg_west (
    .clk        (clk),
    .enable     (transfer & keep),
    .test_enable(scan_en),
    .gclk       (clk_west)
  );

  always_ff @(posedge clk_west or negedge rst_n) begin
    if (!rst_n) begin
      capture_macro <= '0;
      capture_addr <= '0;
      capture_wdata <= '0;
    end else begin
      capture_macro <= {beat_buffer, this_index[0]};
      capture_addr <= this_index[9:1];
      capture_wdata <= fft_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_req <= 1'b0;
      symbol_captured <= 1'b0;
      captured_buffer <= 1'b0;
      captured_type <= 2'd0;
      captured_symbol <= 4'd0;
    end else begin
      capture_req <= transfer & keep;
      symbol_captured <= completes;
      captured_buffer <= beat_buffer;
      captured_type <= capture_type;
      captured_symbol <= capture_symbol;
    end
  end

  // Report the loading banks in use
  assign bank0_busy = (capturing & (capture_type == 2'd0))
                    | (buffer_full[0] & (buffer_type[0] == 2'd0))
                    | (buffer_full[1] & (buffer_type[1] == 2'd0))
                    | pass_bank[0];
  assign bank1_busy = (capturing & (capture_type == 2'd1))
                    | (buffer_full[0] & (buffer_type[0] == 2'd1))
                    | (buffer_full[1] & (buffer_type[1] == 2'd1))
                    | pass_bank[1];

  // Check the buffer rules
  rule2_buffer_read_first: assert property (@(posedge clk) disable iff (!rst_n)
    !capture_req || !reading_buffer[capture_macro[1]]);
  buffer_free_at_start: assert property (@(posedge clk) disable iff (!rst_n)
    !(transfer && fft_first && keep) || !buffer_full[target_buffer]);
  release_of_full: assert property (@(posedge clk) disable iff (!rst_n)
    !buffer_release || buffer_full[release_buffer]);

endmodule
