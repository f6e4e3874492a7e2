// Channel estimator testbench

`timescale 1ns / 1ps

module ce_tb;
  import ce_model_pkg::*;

  localparam bit [11:0] ID_ADDR = 12'h000;
  localparam bit [11:0] EST_STEP = 12'h004;
  localparam bit [11:0] VAR_STEP = 12'h008;
  localparam bit [11:0] IMPULSE = 12'h00C;
  localparam bit [11:0] STATUS = 12'h010;
  localparam bit [11:0] LAST = 12'h014;
  localparam bit [11:0] WIN_ADDR = 12'h018;
  localparam bit [11:0] WIN_DATA = 12'h01C;

  localparam bit [31:0] ID_VALUE = 32'h4345_0100;
  localparam bit [31:0] EST_STEP_RESET = 32'h0000_0402;
  localparam bit [31:0] VAR_STEP_RESET = 32'h0000_0003;
  localparam bit [31:0] IMPULSE_RESET = 32'h0800_0040;
  localparam bit [31:0] STATUS_BUSY = 32'h0000_0300;

  localparam int APB_TIMEOUT = 20000;
  localparam int STALL_LIMIT = 40000;
  localparam int SWEEP_CYCLES = 512;
  localparam int RESET_GUARD_CYCLES = 40;
  localparam int FINISH_LIMIT = 2200;
  localparam int SYMBOL_LIMIT = 5200;
  // The block's own cycles with fft_ready at 0 reach 1,703 in the twelve runs
  localparam int FFT_READY_LIMIT = 2500;
  localparam int STALL_CHECK_CYCLES = 6000;
  localparam int DUT_LANES = 2;
  localparam int WINDOW_WAIT_LIMIT = 410;

  localparam int COS_TABLE[32] = '{
    1024, 1004, 946, 851, 724, 569, 392, 200, 0, -200, -392, -569, -724, -851, -946, -1004,
    -1024, -1004, -946, -851, -724, -569, -392, -200, 0, 200, 392, 569, 724, 851, 946, 1004};

  class symbol_record;
    int id;
    int number;
    int kind;
    bit decided;
    bit lost;
    bit stale;
    symbol_record after_capture;
    symbol_record skipped_before;
    bit [63:0] fft[$];
    bit [63:0] dec[$];
    bit [95:0] eq[BEATS];
    bit [15:0] tm[BEATS];
    bit masked;
    bit length_error;
    int flagged;
    bit [31:0] last_value;
    longint start_cycle = -1;
    longint end_cycle = -1;
    longint dec_done_cycle = -1;
    longint eq_done_cycle = -1;
    longint tm_done_cycle = -1;
    int eq_errors = 0;
    int tm_errors = 0;
  endclass

  // generate the clocks
  real period_ns = 8.0;
  logic clk = 0;
  logic pclk = 0;
  longint cycle = 0;

  // A stopped clock always rests low
  bit clk_stopped = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk) clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // instantiate the block
  logic rst_n = 1;
  logic presetn = 1;
  logic fft_valid = 0;
  wire fft_ready;
  logic [63:0] fft_data = '0;
  logic [1:0] fft_type = '0;
  logic [3:0] fft_symbol = '0;
  logic fft_first = 0;
  logic dec_valid = 0;
  wire dec_ready;
  logic [63:0] dec_bits = '0;
  logic dec_last = 0;
  logic [3:0] dec_symbol = '0;
  wire eq_valid;
  logic eq_ready = 0;
  wire [95:0] eq_data;
  wire eq_first;
  wire tm_valid;
  logic tm_ready = 0;
  wire [15:0] tm_snr;
  wire tm_first;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  channel_estimator dut (
    .clk(clk),
    .rst_n(rst_n),
    .fft_valid(fft_valid),
    .fft_ready(fft_ready),
    .fft_data(fft_data),
    .fft_type(fft_type),
    .fft_symbol(fft_symbol),
    .fft_first(fft_first),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_bits(dec_bits),
    .dec_last(dec_last),
    .dec_symbol(dec_symbol),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_data(eq_data),
    .eq_first(eq_first),
    .tm_valid(tm_valid),
    .tm_ready(tm_ready),
    .tm_snr(tm_snr),
    .tm_first(tm_first),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // track the run
  string test_name = "";
  bit step_mode = 0;
  int unsigned seed = 1;
  int errors = 0;
  bit checks_on = 0;
  longint last_progress = 0;
  int reset_cycles = 0;

  ce_model model;
  int next_id = 0;
  symbol_record records[$];
  symbol_record fft_queue[$];
  symbol_record dec_queue[$];
  symbol_record eq_queue[$];
  symbol_record tm_queue[$];

  // mirror the registers
  bit [31:0] est_step_value = EST_STEP_RESET;
  bit [31:0] var_step_value = VAR_STEP_RESET;
  bit [31:0] impulse_value = IMPULSE_RESET;
  bit status_cleared = 0;
  bit status_length = 0;
  bit status_masked = 0;
  int window_carrier = 0;
  int window_field = 0;

  // shape the channel and noise
  int channel_i[CARRIERS];
  int channel_q[CARRIERS];
  int noise_amplitude = 40;

  // pace the sources and sinks
  int fft_gap_min = 0;
  int fft_gap_max = 0;
  int dec_gap = 0;
  int dec_hold_id = -1;
  bit watch_ready = 0;
  int ready_drops = 0;
  int dec_pause_id = -1;
  int dec_pause_beat = 0;
  int eq_ready_percent = 100;
  int tm_ready_percent = 100;
  bit eq_block = 0;
  bit tm_block = 0;

  // number the symbols, and reset the FFT and the decoder with the core unless a test lets them run on
  int symbol_base = 0;
  bit sources_reset = 1;

  int unsigned generator_random;
  int unsigned fft_random;
  int unsigned dec_random;
  int unsigned eq_random;
  int unsigned tm_random;
  int unsigned apb_random;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(ref int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 100) begin
      $display("BENCH FAIL (%0d errors, stopped early)", errors);
      $finish;
    end
  endfunction

  always @(posedge clk) reset_cycles <= rst_n ? 0 : reset_cycles + 1;

  // drive FFT beats
  symbol_record fft_current;
  int fft_index = 0;
  int fft_wait = 0;

  always @(posedge clk) begin
    if (!rst_n && checks_on && reset_cycles >= 2 && fft_ready !== 1'b0) fail("fft_ready is not 0 in core reset");
    if (!rst_n && sources_reset) begin
      fft_valid <= 0;
      fft_current = null;
      fft_wait = 0;
    end else begin
      if (checks_on && fft_ready !== 1'b0 && fft_ready !== 1'b1) fail("fft_ready is unknown");
      if (fft_valid && fft_ready === 1'b1) begin
        if (fft_index == 0) fft_current.start_cycle = cycle;
        fft_index++;
        last_progress = cycle;
        fft_wait = pick(fft_random, fft_gap_min, fft_gap_max);
        if (fft_index == fft_current.fft.size()) begin
          fft_current.end_cycle = cycle;
          fft_current = null;
        end
      end
      if (fft_current == null && fft_queue.size() != 0) begin
        fft_current = fft_queue.pop_front();
        fft_index = 0;
      end
      if (fft_current != null && fft_wait == 0) begin
        fft_valid <= 1;
        fft_data <= fft_current.fft[fft_index];
        fft_first <= (fft_index == 0);
        fft_type <= (fft_index == 0) ? 2'(fft_current.kind) : 2'(next_random(fft_random));
        fft_symbol <= (fft_index == 0) ? 4'(fft_current.number) : 4'(next_random(fft_random));
      end else begin
        if (fft_wait > 0) fft_wait--;
        fft_valid <= 0;
        fft_data <= {next_random(fft_random), next_random(fft_random)};
        fft_first <= 1'(next_random(fft_random));
        fft_type <= 2'(next_random(fft_random));
        fft_symbol <= 4'(next_random(fft_random));
      end
    end
  end

  // Hold a stream that follows a skip until capture has taken its symbol's last beat, so that the symbol is queued
  // when the stream's number is judged
  function automatic bit waits_for_capture(symbol_record record);
    return record.after_capture != null &&
           (record.after_capture.end_cycle < 0 || cycle < record.after_capture.end_cycle + 4);
  endfunction

  // count the cycles in which dec_ready is 0 while the bench watches it
  always @(posedge clk) if (watch_ready && dec_ready !== 1'b1) ready_drops++;

  // drive decision beats
  symbol_record dec_current;
  int dec_index = 0;
  int dec_wait = 0;
  bit dec_send;
  int stream_beat = 0;
  longint stream_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n && checks_on && reset_cycles >= 2 && dec_ready !== 1'b0) fail("dec_ready is not 0 in core reset");
    if (!rst_n) stream_beat = 0;
    if (!rst_n && sources_reset) begin
      dec_valid <= 0;
      dec_current = null;
      dec_wait = 0;
    end else begin
      if (checks_on && dec_ready !== 1'b0 && dec_ready !== 1'b1) fail("dec_ready is unknown");
      if (dec_valid && dec_ready === 1'b1) begin
        // check that a stale stream is dropped at a beat a cycle after the one idle cycle behind its first beat
        if (stream_beat == 0) stream_cycle = cycle;
        else if (dec_current.stale && dec_gap == 0 && cycle != stream_cycle + stream_beat + 1)
          fail($sformatf("beat %0d of the stale stream of symbol %0d taken %0d cycles after its first",
                         stream_beat, dec_current.id, cycle - stream_cycle));
        // check that a stream that skips goes on at once, while the skipped symbol is still being exported
        else if (dec_current.skipped_before != null && stream_beat == 1 && dec_current.skipped_before.eq_done_cycle >= 0)
          fail($sformatf("beat 1 of the stream of symbol %0d taken %0d cycles after the skip, after the skipped symbol's export",
                         dec_current.id, cycle - stream_cycle));
        stream_beat = dec_last ? 0 : stream_beat + 1;
        dec_index++;
        last_progress = cycle;
        dec_wait = dec_gap;
        if (dec_index == dec_current.dec.size()) begin
          dec_current.dec_done_cycle = cycle;
          dec_current = null;
        end
      end
      if (dec_current == null && dec_queue.size() != 0 &&
          (dec_hold_id < 0 || dec_queue[0].id < dec_hold_id) && !waits_for_capture(dec_queue[0])) begin
        dec_current = dec_queue.pop_front();
        dec_index = 0;
      end
      dec_send = 0;
      if (dec_current != null)
        dec_send = dec_wait == 0 && !(dec_current.id == dec_pause_id && dec_index == dec_pause_beat);
      if (dec_send) begin
        dec_valid <= 1;
        dec_bits <= dec_current.dec[dec_index];
        dec_last <= (dec_index == dec_current.dec.size() - 1);
      end else begin
        if (dec_wait > 0) dec_wait--;
        dec_valid <= 0;
        dec_bits <= {next_random(dec_random), next_random(dec_random)};
        dec_last <= 1'(next_random(dec_random));
      end

      // hold the number over the whole stream, gaps included
      if (dec_current != null) dec_symbol <= 4'(dec_current.number);
      else dec_symbol <= 4'(next_random(dec_random));
    end
  end

  // check equalizer beats
  int eq_index = 0;
  bit eq_stalled = 0;
  bit [95:0] eq_stalled_data;
  bit eq_stalled_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (checks_on && reset_cycles >= 2 && eq_valid !== 1'b0) fail("eq_valid is not 0 in core reset");
      eq_index = 0;
      eq_stalled = 0;
    end else if (checks_on) begin
      if (eq_stalled && (eq_valid !== 1'b1 || eq_data !== eq_stalled_data || eq_first !== eq_stalled_first))
        fail("equalizer beat changed before its transfer");
      if (eq_valid !== 1'b0 && eq_valid !== 1'b1) fail("eq_valid is unknown");
      if (eq_valid === 1'b1 && eq_ready) begin
        last_progress = cycle;
        if (eq_queue.size() == 0) begin
          fail("equalizer beat with no symbol expected");
        end else begin
          if (eq_first !== (eq_index == 0))
            fail($sformatf("eq_first is %b on beat %0d of symbol %0d", eq_first, eq_index, eq_queue[0].id));
          if (eq_data !== eq_queue[0].eq[eq_index]) begin
            eq_queue[0].eq_errors++;
            if (eq_queue[0].eq_errors <= 4)
              fail($sformatf("symbol %0d eq beat %0d: got %h, expected %h",
                             eq_queue[0].id, eq_index, eq_data, eq_queue[0].eq[eq_index]));
          end
          eq_index++;
          if (eq_index == BEATS) begin
            if (eq_queue[0].eq_errors > 4)
              fail($sformatf("symbol %0d: %0d of %0d equalizer beats differ",
                             eq_queue[0].id, eq_queue[0].eq_errors, BEATS));
            eq_queue[0].eq_done_cycle = cycle;
            void'(eq_queue.pop_front());
            eq_index = 0;
          end
        end
      end
      eq_stalled = (eq_valid === 1'b1 && !eq_ready);
      eq_stalled_data = eq_data;
      eq_stalled_first = eq_first;
    end
    eq_ready <= !eq_block && (eq_ready_percent >= 100 || pick(eq_random, 0, 99) < eq_ready_percent);
  end

  // check tone-map beats
  int tm_index = 0;
  bit tm_stalled = 0;
  bit [15:0] tm_stalled_data;
  bit tm_stalled_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (checks_on && reset_cycles >= 2 && tm_valid !== 1'b0) fail("tm_valid is not 0 in core reset");
      tm_index = 0;
      tm_stalled = 0;
    end else if (checks_on) begin
      if (tm_stalled && (tm_valid !== 1'b1 || tm_snr !== tm_stalled_data || tm_first !== tm_stalled_first))
        fail("tone-map beat changed before its transfer");
      if (tm_valid !== 1'b0 && tm_valid !== 1'b1) fail("tm_valid is unknown");
      if (tm_valid === 1'b1 && tm_ready) begin
        last_progress = cycle;
        if (tm_queue.size() == 0) begin
          fail("tone-map beat with no symbol expected");
        end else begin
          if (tm_first !== (tm_index == 0))
            fail($sformatf("tm_first is %b on beat %0d of symbol %0d", tm_first, tm_index, tm_queue[0].id));
          if (tm_snr !== tm_queue[0].tm[tm_index]) begin
            tm_queue[0].tm_errors++;
            if (tm_queue[0].tm_errors <= 4)
              fail($sformatf("symbol %0d tm beat %0d: got %h, expected %h",
                             tm_queue[0].id, tm_index, tm_snr, tm_queue[0].tm[tm_index]));
          end
          tm_index++;
          if (tm_index == BEATS) begin
            if (tm_queue[0].tm_errors > 4)
              fail($sformatf("symbol %0d: %0d of %0d tone-map beats differ",
                             tm_queue[0].id, tm_queue[0].tm_errors, BEATS));
            tm_queue[0].tm_done_cycle = cycle;
            void'(tm_queue.pop_front());
            tm_index = 0;
          end
        end
      end
      tm_stalled = (tm_valid === 1'b1 && !tm_ready);
      tm_stalled_data = tm_snr;
      tm_stalled_first = tm_first;
    end
    tm_ready <= !tm_block && (tm_ready_percent >= 100 || pick(tm_random, 0, 99) < tm_ready_percent);
  end

  // stop a stalled run
  always @(posedge clk) begin
    if (checks_on && cycle - last_progress > STALL_LIMIT) begin
      $display("BENCH FAIL: no transfer for %0d cycles (fft %0d, dec %0d, eq %0d, tm %0d symbols queued)",
               STALL_LIMIT, fft_queue.size(), dec_queue.size(), eq_queue.size(), tm_queue.size());
      $finish;
    end
  end

  // Bound the time that fft_ready stays 0
  // Only the block's own cycles count, not those in which a sink holds an export beat or the decoder leaves the block
  // waiting for a beat, so that the bound holds at any pace of the sinks and the decoder. The check is suspended
  // while the bench holds the decoder or a sink on purpose, and while a skip that cannot be recovered stalls the
  // block until rst_n.
  bit stall_expected = 0;
  int fft_ready_low = 0;
  int fft_ready_low_most = 0;
  longint fft_ready_low_cycle = 0;
  int fft_ready_span = 0;
  int fft_ready_span_most = 0;
  string fft_ready_suspended = "";

  function automatic string fft_ready_excuse();
    if (stall_expected) return "a skip that cannot be recovered stalls the block until rst_n";
    if (dec_hold_id >= 0 || dec_pause_id >= 0) return "the decoder is held";
    if (eq_block || tm_block) return "a sink is held";
    return "";
  endfunction

  always @(posedge clk) begin
    string excuse;
    excuse = fft_ready_excuse();
    if (excuse != fft_ready_suspended) begin
      if (excuse != "") $display("cycle %0d: fft_ready bound suspended, %s", cycle, excuse);
      else $display("cycle %0d: fft_ready bound resumed", cycle);
      fft_ready_suspended = excuse;
    end
    if (!checks_on || !rst_n || fft_ready === 1'b1 || excuse != "") begin
      fft_ready_low = 0;
      fft_ready_span = 0;
    end else begin
      fft_ready_span++;
      if (fft_ready_span > fft_ready_span_most) fft_ready_span_most = fft_ready_span;
      if (!(eq_valid === 1'b1 && !eq_ready) && !(tm_valid === 1'b1 && !tm_ready) && !(dec_ready === 1'b1 && !dec_valid))
        fft_ready_low++;
      if (fft_ready_low > fft_ready_low_most) begin
        fft_ready_low_most = fft_ready_low;
        fft_ready_low_cycle = cycle;
      end
      if (fft_ready_low == FFT_READY_LIMIT + 1)
        fail($sformatf("fft_ready held at 0 for more than %0d cycles", FFT_READY_LIMIT));
    end
  end

  // access registers over APB
  bit apb_access_phase = 0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output logic [31:0] read_data, output logic slave_error, output bit cut);
    int waits = 0;
    cut = 0;
    // drive just after the edge, since the bench runs this from an initial block
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : next_random(apb_random);
    @(posedge pclk);
    #1;
    apb_penable = 1;
    apb_access_phase = 1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        cut = 1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_access_phase = 0;
    if (!cut) last_progress = cycle;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value, bit expect_error = 0);
    logic [31:0] read_data;
    logic slave_error;
    bit cut;
    apb_access(1, address, value, read_data, slave_error, cut);
    if (!cut && slave_error !== expect_error)
      fail($sformatf("write %h to %h: pslverr %b, expected %b", value, address, slave_error, expect_error));
  endtask

  task automatic reg_read(bit [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    logic slave_error;
    bit cut;
    apb_access(0, address, 0, value, slave_error, cut);
    if (!cut && slave_error !== expect_error)
      fail($sformatf("read of %h: pslverr %b, expected %b", address, slave_error, expect_error));
  endtask

  task automatic reg_check(string name, bit [11:0] address, bit [31:0] expected,
                           bit [31:0] mask = '1, bit expect_error = 0);
    logic [31:0] value;
    reg_read(address, value, expect_error);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
  endtask

  // program the configuration
  task automatic configure(bit [31:0] est_step, bit [31:0] var_step, bit [31:0] impulse);
    reg_write(EST_STEP, est_step);
    reg_write(VAR_STEP, var_step);
    reg_write(IMPULSE, impulse);
    est_step_value = est_step & 32'h0000_0F0F;
    var_step_value = var_step & 32'h0000_000F;
    impulse_value = impulse & 32'h0FFF_00FF;
    model.write_est_step(est_step);
    model.write_var_step(var_step);
    model.write_impulse(impulse);
    $display("cycle %0d: EST_STEP %h, VAR_STEP %h, IMPULSE %h", cycle, est_step_value, var_step_value, impulse_value);
  endtask

  task automatic check_configuration();
    reg_check("EST_STEP", EST_STEP, est_step_value);
    reg_check("VAR_STEP", VAR_STEP, var_step_value);
    reg_check("IMPULSE", IMPULSE, impulse_value);
  endtask

  // access the table window
  task automatic window_point(int field, int carrier);
    if (window_carrier != carrier || window_field != field) begin
      reg_write(WIN_ADDR, 32'((field << 12) | carrier));
      window_carrier = carrier;
      window_field = field;
    end
  endtask

  task automatic window_write(int field, int carrier, int value);
    window_point(field, carrier);
    reg_write(WIN_DATA, 32'(value));
    window_carrier = (carrier + 1) % CARRIERS;
    case (field)
      0, 1: model.loading[field][carrier] = value & 15;
      2: model.notch[carrier] = value[0];
      default: ;
    endcase
  endtask

  task automatic window_read(int field, int carrier, output logic [31:0] value);
    window_point(field, carrier);
    reg_read(WIN_DATA, value);
    window_carrier = (carrier + 1) % CARRIERS;
  endtask

  function automatic int window_expected(int field, int carrier);
    case (field)
      0, 1: return model.loading[field][carrier];
      2: return int'(model.notch[carrier]);
      default: return model.snr[carrier];
    endcase
  endfunction

  task automatic window_check(int field, int first, int count);
    logic [31:0] value;
    for (int c = first; c < first + count; c++) begin
      window_read(field, c % CARRIERS, value);
      if (value !== 32'(window_expected(field, c % CARRIERS)))
        fail($sformatf("window field %0d carrier %0d reads %h, expected %h",
                       field, c % CARRIERS, value, window_expected(field, c % CARRIERS)));
    end
  endtask

  // Write only the loadings that differ from the table
  task automatic program_loadings(int bank, int values[CARRIERS]);
    int writes = 0;
    for (int c = 0; c < CARRIERS; c++)
      if (model.loading[bank][c] != values[c]) begin
        window_write(bank, c, values[c]);
        writes++;
      end
    $display("cycle %0d: bank %0d loadings written on %0d carriers, %0d bits a symbol",
             cycle, bank, writes, model.stream_bits(bank));
  endtask

  task automatic program_notches(int step, int offset);
    for (int c = offset; c < CARRIERS; c += step) window_write(2, c, 1);
  endtask

  // check STATUS and LAST
  function automatic bit [31:0] status_expected();
    return model.status_count() | {29'd0, status_masked, status_length, status_cleared};
  endfunction

  // A data symbol cut short stays in capture until the next fft_first, so its busy bit is left open
  function automatic bit [31:0] status_mask();
    symbol_record newest;
    if (records.size() == 0) return '1;
    newest = records[records.size() - 1];
    if (newest.kind < TYPE_CE && newest.fft.size() < BEATS) return ~(32'h100 << newest.kind);
    return '1;
  endfunction

  task automatic check_status(string when, bit busy_free = 0);
    reg_check($sformatf("STATUS %s", when), STATUS, status_expected(), busy_free ? ~STATUS_BUSY : status_mask());
  endtask

  // A read in traffic may come before the decisions of symbols still in export, so the masked count may lag the
  // model by the masked symbols among them
  function automatic int masked_in_flight();
    int count = 0;
    foreach (eq_queue[n]) count += int'(eq_queue[n].masked);
    return count;
  endfunction

  function automatic void check_masked_count(string name, logic [31:0] value, int in_flight);
    int expected = int'(model.status_count()[31:24]);
    int behind = (expected - int'(value[31:24]) + 256) % 256;
    if ($isunknown(value[31:24]) || behind > in_flight)
      fail($sformatf("%s reads masked_symbols %h, expected %0d less 0 to %0d", name, value[31:24], expected,
                     in_flight));
  endfunction

  task automatic check_status_in_traffic(string when, bit [31:0] expected, bit [31:0] mask);
    logic [31:0] value;
    int in_flight = masked_in_flight();
    reg_read(STATUS, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("STATUS %s reads %h, expected %h (mask %h)", when, value, expected, mask));
    check_masked_count($sformatf("STATUS %s", when), value, in_flight);
  endtask

  task automatic clear_status(bit [31:0] bits);
    reg_write(STATUS, bits);
    if (bits[0]) status_cleared = 0;
    if (bits[1]) status_length = 0;
    if (bits[2]) status_masked = 0;
  endtask

  task automatic check_last(string when);
    reg_check($sformatf("LAST %s", when), LAST, model.last_register());
  endtask

  // build the channel
  function automatic void make_channel(int variant);
    int amplitude;
    int angle;
    for (int c = 0; c < CARRIERS; c++) begin
      amplitude = 3000 + ((c * 37 + variant * 1111) % 9000);
      if (c % 331 == 17) amplitude = 2 + c % 5;
      angle = (c * 3 / 32 + variant * 5) % 32;
      channel_i[c] = amplitude * COS_TABLE[angle] / 1024;
      channel_q[c] = amplitude * COS_TABLE[(angle + 24) % 32] / 1024;
    end
  endfunction

  // Skipped symbol whose next data symbol is still to come
  symbol_record skipped_record = null;

  // Build a symbol, run it through the model and queue it
  // The decoder sends no stream for a skipped symbol.
  task automatic send_symbol(int kind, int fft_beats = BEATS, int length_change = 0,
                             int impulse_carriers = 0, int impulse_amplitude = 20000, int impulse_first = -1,
                             bit lost = 0, bit skipped = 0);
    symbol_record record = new();
    int xi[CARRIERS];
    int xq[CARRIERS];
    int index_i[CARRIERS];
    int index_q[CARRIERS];
    int yi[CARRIERS];
    int yq[CARRIERS];
    int bank = (kind == TYPE_DATA1) ? 1 : 0;
    int impulse_start = (impulse_first >= 0) ? impulse_first : pick(generator_random, 0, CARRIERS - 1);
    int used_bits;
    longint expected_i;
    longint expected_q;
    string verdict;
    string stream_note = "";

    record.id = next_id++;
    record.number = (record.id + symbol_base) % 16;
    record.kind = kind;
    record.lost = lost;

    // choose the transmitted points
    if (kind == TYPE_CE) begin
      model.ce_points(xi, xq);
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        int b = model.loading[bank][c];
        int mi = bits_i(b);
        index_i[c] = int'(next_random(generator_random) & ((1 << mi) - 1));
        index_q[c] = int'(next_random(generator_random) & ((1 << (b - mi)) - 1));
        xi[c] = axis_point(index_i[c], mi);
        xq[c] = axis_point(index_q[c], b - mi);
      end
    end

    // encode the decisions, with junk past the last bit
    if (kind == TYPE_DATA0 || kind == TYPE_DATA1) begin
      model.encode(bank, index_i, index_q, record.dec);
      used_bits = model.stream_bits(bank) % 64;
      if (used_bits != 0) begin
        bit [63:0] junk = {next_random(generator_random), next_random(generator_random)};
        int last = record.dec.size() - 1;
        record.dec[last] = record.dec[last] | (junk << used_bits);
      end
      if (length_change < 0) void'(record.dec.pop_back());
      if (length_change > 0)
        repeat (length_change)
          record.dec.push_back({next_random(generator_random), next_random(generator_random)});
    end

    // form the received carriers
    for (int c = 0; c < CARRIERS; c++) begin
      expected_i = longint'(channel_i[c]) * xi[c] - longint'(channel_q[c]) * xq[c];
      expected_q = longint'(channel_i[c]) * xq[c] + longint'(channel_q[c]) * xi[c];
      yi[c] = int'(expected_i >>> 6) + pick(generator_random, -noise_amplitude, noise_amplitude);
      yq[c] = int'(expected_q >>> 6) + pick(generator_random, -noise_amplitude, noise_amplitude);
      if (kind == TYPE_RESERVED) begin
        yi[c] = int'($signed(16'(next_random(generator_random))));
        yq[c] = int'($signed(16'(next_random(generator_random))));
      end
      if ((c - impulse_start + CARRIERS) % CARRIERS < impulse_carriers) begin
        yi[c] += (c % 2) ? impulse_amplitude : -impulse_amplitude;
        yq[c] += (c % 3) ? -impulse_amplitude : impulse_amplitude;
      end
      yi[c] = sat16(yi[c]);
      yq[c] = sat16(yq[c]);
    end

    // pack the FFT beats
    for (int n = 0; n < fft_beats; n++) begin
      if (n < BEATS)
        record.fft.push_back({16'(yq[2 * n + 1]), 16'(yi[2 * n + 1]), 16'(yq[2 * n]), 16'(yi[2 * n])});
      else
        record.fft.push_back({next_random(generator_random), next_random(generator_random)});
    end

    // predict the outcome
    // A symbol that a core reset will drop leaves the model alone, though the decoder still sends its stream.
    record.decided = (kind != TYPE_RESERVED) && (fft_beats >= BEATS) && !lost;
    if (record.decided && skipped) begin
      if (kind > TYPE_DATA1 || skipped_record != null) fail($sformatf("symbol %0d cannot be skipped", record.id));
      model.skip_symbol();
      skipped_record = record;
    end else if (record.decided && skipped_record != null) begin
      if (kind > TYPE_DATA1 || model.judge_stream(record.number, skipped_record.number, record.number) != STREAM_SKIPS)
        fail($sformatf("symbol %0d cannot follow the skipped symbol %0d", record.id, skipped_record.id));
      record.after_capture = record;
      record.skipped_before = skipped_record;
      skipped_record = null;
    end
    if (record.decided && !skipped) begin
      model.symbol(kind, yi, yq, record.dec);
      record.eq = model.eq_beat;
      record.tm = model.tm_beat;
      record.masked = model.masked;
      record.length_error = model.length_error;
      record.flagged = model.flagged;
      record.last_value = model.last_register();
      status_length |= model.length_error;
      status_masked |= model.masked;
      verdict = $sformatf("%0d carriers updated, %0d flagged, %s%s", model.updated, model.flagged,
                          model.masked ? "masked" : "accepted", model.length_error ? " (length error)" : "");
    end else if (record.decided) begin
      record.eq = model.eq_beat;
      record.tm = model.tm_beat;
      record.masked = 1;
      record.last_value = model.last_register();
      status_masked = 1;
      verdict = "skipped by the decoder, masked";
    end else if (lost) begin
      verdict = "to be lost in a core reset";
    end else begin
      verdict = (fft_beats < BEATS) ? $sformatf("cut at %0d beats", fft_beats) : "reserved type";
    end

    fft_queue.push_back(record);
    if ((record.decided || lost) && record.dec.size() != 0 && !skipped) dec_queue.push_back(record);
    if (record.decided) begin
      eq_queue.push_back(record);
      tm_queue.push_back(record);
    end
    records.push_back(record);
    if (skipped) stream_note = " not sent";
    else if (record.after_capture != null) stream_note = " sent once it is captured";
    $display("cycle %0d: symbol %0d (number %0d), type %0d, %0d FFT beats, %0d decision beats%s: %s",
             cycle, record.id, record.number, kind, fft_beats, record.dec.size(), stream_note, verdict);
  endtask

  // Queue a copy of a symbol's decisions, which the next data symbol must not take
  task automatic send_repeated_stream(symbol_record source);
    symbol_record record = new();
    record.id = source.id;
    record.number = source.number;
    record.kind = source.kind;
    record.stale = 1;
    record.dec = source.dec;
    dec_queue.push_back(record);
    if (model.take_stream(record.number, (next_id + symbol_base) % 16))
      fail($sformatf("the repeated stream of symbol %0d matches the next symbol's number", source.id));
    $display("cycle %0d: stream of symbol %0d (number %0d) repeated, %0d beats", cycle, source.id, source.number,
             record.dec.size());
  endtask

  // Queue one-beat streams that carry the numbers of the 15 symbols before the next one, all to be dropped
  task automatic send_stale_streams(int count);
    int waiting = (next_id + symbol_base) % 16;
    for (int n = 0; n < count; n++) begin
      symbol_record record = new();
      int age = 1 + n % 15;
      record.id = next_id - age;
      record.number = (waiting + 16 - age) % 16;
      record.kind = TYPE_DATA0;
      record.stale = 1;
      record.dec.push_back({next_random(generator_random), next_random(generator_random)});
      dec_queue.push_back(record);
      if (model.take_stream(record.number, waiting))
        fail($sformatf("stale stream %0d matches the waiting number %0d", n, waiting));
    end
    $display("cycle %0d: %0d one-beat stale streams queued, %0d dropped in all", cycle, count, model.dropped);
  endtask

  // Queue a stream that the block must drop, judged against the waiting data symbol and the data symbol queued behind
  // it (-1 for none), with one random beat or a copy of another symbol's beats
  task automatic send_stale_stream(int number, int waiting_number, int queued_number, symbol_record source = null);
    symbol_record record = new();
    record.id = (source != null) ? source.id : -1;
    record.number = number % 16;
    record.kind = TYPE_DATA0;
    record.stale = 1;
    if (source != null) record.dec = source.dec;
    else record.dec.push_back({next_random(generator_random), next_random(generator_random)});
    dec_queue.push_back(record);
    if (model.judge_stream(record.number, waiting_number, queued_number) != STREAM_DROPPED)
      fail($sformatf("the stale stream numbered %0d is not dropped behind symbol number %0d", number, waiting_number));
    $display("cycle %0d: stale stream numbered %0d, %0d beats, to be dropped behind symbol number %0d", cycle,
             record.number, record.dec.size(), waiting_number % 16);
  endtask

  function automatic bit idle();
    return fft_queue.size() == 0 && fft_current == null && dec_queue.size() == 0 &&
           dec_current == null && eq_queue.size() == 0 && tm_queue.size() == 0;
  endfunction

  task automatic wait_idle();
    while (!idle()) @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  // Check the ports of an idle core for a few cycles
  task automatic check_quiet(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (fft_ready !== 1'b1) fail("fft_ready is not 1 with both receive buffers free");
      if (dec_ready !== 1'b0) fail("dec_ready is not 0 with no data symbol waiting");
      if (eq_valid !== 1'b0 || tm_valid !== 1'b0) fail("export valid with no symbol decided");
    end
  endtask

  // Wait until capture has started every symbol queued on a bank, so that its busy bit covers them
  task automatic wait_bank_captured(int bank);
    bit waiting;
    do begin
      waiting = 0;
      foreach (records[n])
        if (records[n].kind == bank && records[n].start_cycle < 0) waiting = 1;
      if (waiting) @(posedge clk);
    end while (waiting);
  endtask

  task automatic wait_bank_free(int bank);
    logic [31:0] value;
    int tries = 0;
    int in_flight;
    do begin
      in_flight = masked_in_flight();
      reg_read(STATUS, value);
      check_masked_count($sformatf("STATUS while waiting for bank %0d", bank), value, in_flight);
      tries++;
    end while (value[8 + bank] !== 1'b0 && tries < 2000);
    if (tries == 2000) fail($sformatf("bank %0d stays busy", bank));
  endtask

  task automatic wait_for_start(symbol_record record);
    while (record.start_cycle < 0) @(posedge clk);
  endtask

  task automatic wait_for_eq_beats(symbol_record record, int beats);
    while (record.eq_done_cycle < 0 && !(eq_queue.size() != 0 && eq_queue[0] == record && eq_index >= beats))
      @(posedge clk);
  endtask

  // apply the resets
  // Assert both resets with an edge before the first clock edge, so that every flop starts from reset
  task automatic power_on();
    #1;
    rst_n = 0;
    presetn = 0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    repeat (3) @(posedge pclk);
    @(negedge clk);
    rst_n = 1;
    checks_on = 1;
    last_progress = cycle;

    // leave the register file time to see the core out of reset
    repeat (16) @(posedge pclk);
    wait_tables_cleared();
    status_cleared = 1;
    check_status("after power-on");
  endtask

  task automatic wait_tables_cleared();
    logic [31:0] value;
    int tries = 0;
    int in_flight;
    do begin
      in_flight = masked_in_flight();
      reg_read(STATUS, value);
      check_masked_count("STATUS while waiting for the tables", value, in_flight);
      tries++;
    end while (!value[0] && tries < 200);
    if (!value[0]) fail("STATUS.tables_cleared never set after core reset");
  endtask

  task automatic assert_presetn();
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    window_carrier = 0;
    window_field = 0;
    status_cleared = 0;
    est_step_value = EST_STEP_RESET;
    var_step_value = VAR_STEP_RESET;
    impulse_value = IMPULSE_RESET;
    model.reset_config();
  endtask

  // Release presetn on a pclk edge and start a read in the next cycle
  task automatic release_presetn_and_read(bit [11:0] address, bit [31:0] expected);
    longint released;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    released = cycle;
    reg_check("first access after presetn", address, expected);
    $display("cycle %0d: presetn released at cycle %0d, first access done", cycle, released);
  endtask

  // report the figures
  function automatic longint finish_cycles();
    longint most = -1;
    longint done;
    longint last_beat;
    foreach (records[n]) begin
      last_beat = records[n].dec_done_cycle;
      if (last_beat >= 0 && records[n].eq_done_cycle >= 0 && records[n].tm_done_cycle >= 0) begin
        done = (records[n].eq_done_cycle > records[n].tm_done_cycle) ? records[n].eq_done_cycle
                                                                      : records[n].tm_done_cycle;
        if (done - last_beat > most) most = done - last_beat;
      end
    end
    return most;
  endfunction

  task automatic report_finish();
    longint most = finish_cycles();
    if (most < 0) return;
    $display("FIGURE finish_cycles %0d", most);
    if (most > FINISH_LIMIT) fail($sformatf("finish took %0d cycles, limit %0d", most, FINISH_LIMIT));
  endtask

  function automatic void fill(ref int values[CARRIERS], input int value);
    for (int c = 0; c < CARRIERS; c++) values[c] = value;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Run back-to-back 4096-QAM symbols
  task automatic run_sustained();
    int loads[CARRIERS];
    int first_steady;
    int last_data;
    longint span;

    configure(32'h0000_0400, 32'h0000_0001, 32'h00C8_0020);
    program_notches(199, 3);
    fill(loads, 12);
    program_loadings(0, loads);
    make_channel(seed);
    noise_amplitude = 48;

    // train, then send data with one impulse over the count limit
    repeat (4) send_symbol(TYPE_CE);
    repeat (3) send_symbol(TYPE_DATA0);
    first_steady = records.size() - 1;
    send_symbol(TYPE_DATA0, BEATS, 0, 400);
    if (!records[records.size() - 1].masked) fail("the impulse symbol is not masked in the model");
    repeat (10) send_symbol(TYPE_DATA0);
    last_data = records.size() - 1;
    wait_idle();

    // bound the back-to-back data symbols for the power analysis
    $display("FIGURE peak_from_ns %0d", longint'(real'(records[first_steady].start_cycle) * period_ns));
    $display("FIGURE peak_to_ns %0d", longint'($realtime));

    // measure from the third data symbol on
    span = records[last_data].start_cycle - records[first_steady].start_cycle;
    $display("FIGURE symbol_cycles %0d", (span + (last_data - first_steady) / 2) / (last_data - first_steady));
    if (span > longint'(SYMBOL_LIMIT) * (last_data - first_steady)) fail("symbol rate below the limit");
    report_finish();

    check_last("after the run");
    check_status("after the run");
    clear_status(32'h0000_0004);
    check_status("after clearing masked");
  endtask

  //--------------------------------------------------------------------------------------------
  // Check the registers, then train from reset on loadings of 1, 2 and 12 bits
  task automatic run_training();
    int loads[CARRIERS];
    logic [31:0] value;
    int masked_stops[3] = '{255, 256, 260};
    int masked_total;
    int sent = 0;

    // check the register map at reset
    reg_check("ID", ID_ADDR, ID_VALUE);
    check_configuration();
    reg_check("LAST at reset", LAST, 0);
    reg_check("WIN_ADDR at reset", WIN_ADDR, 0);
    reg_check("EST_STEP by byte address", EST_STEP | 12'h2, EST_STEP_RESET);
    reg_check("unlisted 0x020", 12'h020, 0, '1, 1);
    reg_check("unlisted 0xFFC", 12'hFFC, 0, '1, 1);
    reg_write(12'h7F0, 32'hFFFF_FFFF, 1);
    configure('1, '1, '1);
    check_configuration();
    reg_write(WIN_ADDR, '1);
    reg_check("WIN_ADDR reserved bits", WIN_ADDR, 32'h0000_37FF);
    window_carrier = 2047;
    window_field = 3;
    reg_write(WIN_DATA, 32'h0000_00AA, 1);
    reg_check("WIN_ADDR after a refused write", WIN_ADDR, 32'h0000_37FF);
    window_check(3, 2047, 2);
    reg_check("WIN_ADDR after wrapping", WIN_ADDR, 32'h0000_3001);
    window_write(1, 2047, 9);
    reg_check("WIN_ADDR after a write", WIN_ADDR, 32'h0000_1000);
    window_check(1, 2046, 3);

    // train with a low count limit
    configure(EST_STEP_RESET, VAR_STEP_RESET, 32'h0040_0040);
    program_notches(257, 100);
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c < 960) ? ((c % 3 == 0) ? 1 : (c % 3 == 1) ? 2 : 12) : 0;
    program_loadings(0, loads);
    window_check(0, 0, 6);
    window_check(2, 99, 3);
    make_channel(seed);
    noise_amplitude = 24;

    send_symbol(TYPE_CE);
    wait_idle();
    check_quiet(20);
    check_last("after the first symbol");
    check_status("after the first symbol");

    repeat (3) begin
      send_symbol(TYPE_DATA0);
      wait_idle();
      check_last("after a data symbol");
      check_status("after a data symbol");
    end
    window_check(3, 0, 8);
    window_check(3, 1021, 4);

    // mask a symbol with an impulse over the count limit
    configure(32'h0000_0300, 32'h0000_0001, 32'h0040_0008);
    repeat (2) send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0);
    send_symbol(TYPE_DATA0, BEATS, 0, 300, 20000, 200);
    wait_idle();
    check_last("after the impulse");
    check_status("after the impulse");
    clear_status(32'h0000_0005);
    check_status("after clearing");

    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("at the end");
    window_check(3, 500, 6);

    // count masked symbols through the wrap at 256, masked by impulses and by length errors between accepted ones
    // At 255 every bit of the count is set, and a write of ones must leave it.
    configure(32'h0000_0300, 32'h0000_0001, 32'h0040_0010);
    masked_total = model.masked_symbols;
    foreach (masked_stops[n]) begin
      while (masked_total < masked_stops[n]) begin
        case (sent % 8)
          3: send_symbol(TYPE_DATA0);
          5: send_symbol(TYPE_CE, BEATS, 0, 96);
          7: send_symbol(TYPE_DATA0, BEATS, (sent % 16 == 7) ? -1 : 1);
          default: send_symbol(TYPE_DATA0, BEATS, 0, 96, 20000, 300);
        endcase
        masked_total += int'(records[records.size() - 1].masked);
        sent++;
      end
      wait_idle();
      check_last($sformatf("after %0d masked symbols", masked_total));
      check_status($sformatf("after %0d masked symbols", masked_total));
      if (masked_total == 255) begin
        clear_status('1);
        check_status("after writing ones");
      end
    end
    report_finish();
  endtask

  //--------------------------------------------------------------------------------------------
  // Switch loading banks, rewrite the idle bank, send short and long decision streams
  task automatic run_banks();
    int loads[CARRIERS];
    logic [31:0] value;
    int held;
    int stale_batches[3] = '{32, 167, 60};
    int stale_total;
    symbol_record skipped;

    configure(32'h0000_0301, 32'h0000_0003, 32'h0064_0030);
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c < 384) ? 6 + c % 7 : 0;
    program_loadings(0, loads);
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 64 && c < 448) ? 12 - c % 5 : 0;
    program_loadings(1, loads);
    make_channel(seed);
    noise_amplitude = 32;

    repeat (2) send_symbol(TYPE_CE);
    repeat (3) send_symbol(TYPE_DATA0);

    // rewrite bank 1 while bank 0 is in use
    check_status_in_traffic("with bank 0 in use", status_expected(), 32'h0000_0200);
    for (int c = 100; c < 164; c++) window_write(1, c, (c * 5) % 13);
    window_check(1, 98, 8);

    // switch to bank 1, hold its decisions to see it busy
    held = next_id;
    dec_hold_id = held;
    repeat (3) send_symbol(TYPE_DATA1);
    foreach (records[n]) if (records[n].id == held) wait_for_start(records[n]);
    check_status_in_traffic("with bank 1 waiting", 32'h0000_0200, 32'h0000_0200);
    dec_hold_id = -1;

    // rewrite bank 0 once it is free
    wait_bank_free(0);
    for (int c = 200; c < 264; c++) window_write(0, c, (c * 7) % 13);
    repeat (2) send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("after the bank switch");
    check_status("after the bank switch");

    // send a stream one beat short, then realign
    send_symbol(TYPE_DATA0, BEATS, -1);
    wait_idle();
    check_last("after a short stream");
    check_status("after a short stream");
    clear_status(32'h0000_0006);
    send_symbol(TYPE_DATA0);
    wait_idle();
    check_status("after realigning");

    // send streams one and two beats long between good ones
    send_symbol(TYPE_DATA1, BEATS, 1);
    send_symbol(TYPE_DATA1);
    send_symbol(TYPE_DATA0, BEATS, 2);
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("after long streams");
    check_status("after long streams");

    // repeat a stream, which is dropped by its number and counted, and write the count, which ignores writes
    send_symbol(TYPE_DATA1);
    send_repeated_stream(records[records.size() - 1]);
    send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("after a repeated stream");
    check_status("after a repeated stream");
    clear_status(32'h00FF_0000);
    check_status("after writing the dropped count");

    // drop enough stale streams to set every bit of the count and wrap it, each batch behind one waiting symbol
    stale_total = 1;
    foreach (stale_batches[n]) begin
      send_stale_streams(stale_batches[n]);
      stale_total += stale_batches[n];
      send_symbol(TYPE_DATA0);
      wait_idle();
      check_last($sformatf("after %0d stale streams", stale_total));
      check_status($sformatf("after %0d stale streams", stale_total));
    end

    // hold one bank's symbols with the other bank idle, and read both busy bits
    for (int bank = 1; bank >= 0; bank--) begin
      dec_hold_id = next_id;
      repeat (2) send_symbol(bank);
      wait_for_start(records[records.size() - 1]);
      reg_check($sformatf("STATUS with bank %0d alone waiting", bank), STATUS,
                status_expected() | (32'h100 << bank));
      dec_hold_id = -1;
      wait_idle();
      check_last($sformatf("after the bank %0d hold", bank));
      check_status($sformatf("after the bank %0d hold", bank));
    end

    // skip a symbol's stream across a bank switch, then send streams as usual
    // The skipped symbol is masked with no carrier updated, and the next one takes its whole stream, held first beat
    // included.
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
    send_symbol(TYPE_DATA1);
    repeat (2) send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("after a skip");
    check_status("after a skip");

    // skip past a reserved symbol, which capture drops, into a stream one beat short
    send_symbol(TYPE_DATA1, BEATS, 0, 0, 20000, -1, 0, 1);
    send_symbol(TYPE_RESERVED);
    send_symbol(TYPE_DATA1, BEATS, -1);
    wait_idle();
    check_last("after a skip past a reserved symbol");
    check_status("after a skip past a reserved symbol");
    clear_status(32'h0000_0006);

    // drop a stale stream while the skipped symbol waits with the next one queued, then skip into a long stream
    // The stale stream repeats the symbol before the skipped one and waits, as the next stream does, for the next
    // symbol's capture.
    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
    skipped = records[records.size() - 1];
    send_stale_stream(records[records.size() - 2].number, skipped.number, skipped.number + 1,
                      records[records.size() - 2]);
    send_symbol(TYPE_DATA0, BEATS, 2);
    dec_queue[dec_queue.size() - 2].after_capture = records[records.size() - 1];
    send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("after a stale stream behind a skip");
    check_status("after a stale stream behind a skip");

    // skip two symbols with one taken between them
    for (int n = 0; n < 2; n++) begin
      send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
      send_symbol(TYPE_DATA0);
    end
    wait_idle();
    check_last("after two skips apart");
    check_status("after two skips apart");
    clear_status(32'h0000_0004);
    check_status("after clearing masked");

    // write the idle bank while the waiting symbol's pass holds its first quads, then skip it onto that bank
    // The symbol that takes over must see the new loading of carrier 2, not the one the pass read before the write.
    begin
      logic [31:0] value;
      symbol_record waiting;
      configure(32'h0000_0402, 32'h0000_0003, 32'h0800_0040);
      for (int c = 0; c < CARRIERS; c++) loads[c] = (c < 256) ? 2 : 0;
      program_loadings(0, loads);
      program_loadings(1, loads);
      repeat (2) send_symbol(TYPE_CE);
      send_symbol(TYPE_DATA0);
      wait_idle();
      send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
      waiting = records[records.size() - 1];
      while (waiting.end_cycle < 0) @(posedge clk);
      repeat (40) @(posedge clk);
      reg_read(STATUS, value);
      if (value[9] !== 1'b0) fail("bank 1 is busy before the window write");
      window_write(1, 2, 6);
      $display("cycle %0d: bank 1 carrier 2 written to 6 bits while symbol %0d waits", cycle, waiting.id);
      send_symbol(TYPE_DATA1);
      wait_idle();
      check_last("after a bank switch at a skip");
      check_status("after a bank switch at a skip");
    end

    // read notches of the first quads through the window while a data symbol waits for its stream
    // Only a window write makes the waiting pass read its quads again, so dec_ready stays 1 through the reads.
    begin
      logic [31:0] value;
      symbol_record waiting;
      dec_hold_id = next_id;
      send_symbol(TYPE_DATA0);
      waiting = records[records.size() - 1];
      while (waiting.end_cycle < 0) @(posedge clk);
      repeat (40) @(posedge clk);
      ready_drops = 0;
      watch_ready = 1;
      for (int c = 0; c < 12; c++) begin
        window_read(2, c, value);
        if (value !== 32'(window_expected(2, c))) fail($sformatf("notch of carrier %0d read %0h", c, value));
      end
      watch_ready = 0;
      $display("cycle %0d: 12 notch reads while symbol %0d waits, dec_ready at 0 in %0d cycles", cycle, waiting.id,
               ready_drops);
      if (ready_drops != 0) fail($sformatf("dec_ready fell in %0d cycles of window reads", ready_drops));
      dec_hold_id = -1;
      wait_idle();
      check_last("after window reads beside a waiting symbol");
    end
    report_finish();
  endtask

  // Reset the core with the FFT and the decoder, and drop every symbol and stream in flight
  task automatic reset_core(string why, int low_cycles = 20);
    @(negedge clk);
    rst_n = 0;
    fft_queue.delete();
    dec_queue.delete();
    eq_queue.delete();
    tm_queue.delete();
    skipped_record = null;
    model.reset_tables();
    status_length = 0;
    status_masked = 0;
    $display("cycle %0d: rst_n asserted for %0d cycles, %s", cycle, low_cycles, why);
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    stall_expected = 0;
    repeat (RESET_GUARD_CYCLES) @(posedge clk);
    wait_tables_cleared();
    status_cleared = 1;
    check_status("after the core reset");
  endtask

  // Send reserved symbols of one beat until the FFT's next number is the one given
  task automatic align_number(int number);
    while ((next_id + symbol_base) % 16 != number % 16) send_symbol(TYPE_RESERVED, 1);
  endtask

  // Skip a data symbol where the block cannot recover, check the stall and free it with rst_n
  // Three ways: the next data symbol is skipped too, a channel-estimation symbol is queued behind the skipped one, or
  // the next symbol's stream comes before capture has queued that symbol. In the first two the stream is sent once
  // the symbol behind the skipped one is queued. The stream is dropped as stale, the skipped symbol waits with both
  // receive buffers held and the FFT waits, and nothing is decided.
  task automatic skip_unrecovered(string how);
    int loads[CARRIERS];
    symbol_record waiting;
    symbol_record queued;
    symbol_record stream;
    symbol_record held;
    longint start;

    // settle on loadings that give streams of 12 beats
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 1024 && c < 1088) ? 12 : 0;
    program_loadings(0, loads);
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0);
    wait_idle();

    // number the early stream 0, which the symbol queue also holds after a reset
    if (how == "stream before capture") align_number(15);
    $display("cycle %0d: skip with %s, which leaves the block stalled", cycle, how);
    stall_expected = 1;
    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1, 1);
    waiting = records[records.size() - 1];
    case (how)
      "two in a row": begin
        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1, 1);
        queued = records[records.size() - 1];
        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1);
        stream = records[records.size() - 1];
        held = stream;
      end
      "channel estimation between": begin
        send_symbol(TYPE_CE, BEATS, 0, 0, 20000, -1, 1);
        queued = records[records.size() - 1];
        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1);
        stream = records[records.size() - 1];
        held = stream;
      end
      default: begin
        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1);
        queued = records[records.size() - 1];
        stream = queued;
        send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1, 1);
        held = records[records.size() - 1];
      end
    endcase
    stream.stale = 1;
    if (stream != queued) stream.after_capture = queued;
    if (model.judge_stream(stream.number, waiting.number,
                           (how == "two in a row") ? queued.number : -1) != STREAM_DROPPED)
      fail($sformatf("the stream of symbol %0d is not dropped in the model", stream.id));

    // wait until the stream is dropped and both receive buffers are held
    while (stream.dec_done_cycle < 0 || queued.end_cycle < 0) @(posedge clk);
    if (how == "stream before capture" && stream.dec_done_cycle > queued.end_cycle)
      fail($sformatf("the stream of symbol %0d came after its capture", stream.id));

    // a stream with the number of the queued channel-estimation symbol, as one 15 symbols old has, is dropped too
    if (how == "channel estimation between") begin
      send_stale_stream(queued.number, waiting.number, -1);
      while (dec_queue.size() != 0 || dec_current != null) @(posedge clk);
    end

    // check the stall
    repeat (4) @(posedge clk);
    start = cycle;
    while (cycle - start < STALL_CHECK_CYCLES) begin
      @(posedge clk);
      if (fft_ready !== 1'b0) fail($sformatf("fft_ready is not 0 in the stall after a skip with %s", how));
      if (eq_valid !== 1'b0 || tm_valid !== 1'b0) fail($sformatf("export in the stall after a skip with %s", how));
    end
    if (held.start_cycle >= 0) fail($sformatf("symbol %0d was taken in the stall", held.id));
    reg_check($sformatf("STATUS in the stall after a skip with %s", how), STATUS, status_expected() | 32'h100);
    check_last($sformatf("in the stall after a skip with %s", how));
    reset_core($sformatf("which frees the stall after a skip with %s", how));
  endtask

  //--------------------------------------------------------------------------------------------
  // Reset the core alone in mid-traffic
  task automatic run_core_reset();
    int loads[CARRIERS];
    logic [31:0] value;
    longint released;
    symbol_record attempt;
    symbol_record victim;
    symbol_record first_lost;
    symbol_record second_lost;
    int waits;
    string unrecovered[3] = '{"two in a row", "channel estimation between", "stream before capture"};

    configure(32'h0000_0301, 32'h0000_0001, 32'h0190_0030);
    program_notches(101, 7);
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c < 320) ? ((c % 2) ? 12 : 4) : 0;
    program_loadings(0, loads);
    make_channel(seed);
    noise_amplitude = 40;
    clear_status(32'h0000_0001);

    // mask two data symbols by length errors, so that the reset comes in mid-count
    repeat (2) send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0, BEATS, -1);
    send_symbol(TYPE_DATA0, BEATS, 1);
    send_symbol(TYPE_DATA0);
    victim = records[3];
    wait_for_eq_beats(victim, 1);
    check_status("before the core reset", 1);
    wait_for_eq_beats(victim, 300);

    // assert rst_n and drop everything in flight
    @(negedge clk);
    rst_n = 0;
    fft_queue.delete();
    dec_queue.delete();
    eq_queue.delete();
    tm_queue.delete();
    model.reset_tables();
    status_length = 0;
    status_masked = 0;
    $display("cycle %0d: rst_n asserted", cycle);

    // check that core accesses fail and the register file still answers
    reg_check("STATUS in core reset", STATUS, 0, '1, 1);
    reg_check("LAST in core reset", LAST, 0, '1, 1);
    reg_check("WIN_DATA in core reset", WIN_DATA, 0, '1, 1);
    reg_write(WIN_DATA, 1, 1);
    check_configuration();
    window_carrier = -1;

    // release, with an FFT beat and an APB access waiting
    send_symbol(TYPE_CE);
    attempt = records[records.size() - 1];
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    released = cycle;
    // refuse a core access in the first cycle after the release, within the reset's guard
    reg_check("LAST in the first cycle after core reset", LAST, 0, '1, 1);

    // have a later access wait for the sweep and the replay
    repeat (RESET_GUARD_CYCLES) @(posedge clk);
    reg_check("LAST after core reset", LAST, 0);
    if (cycle - released < SWEEP_CYCLES) fail($sformatf("core access done %0d cycles after rst_n", cycle - released));
    wait_for_start(attempt);
    if (attempt.start_cycle - released < SWEEP_CYCLES)
      fail($sformatf("FFT beat taken %0d cycles after rst_n", attempt.start_cycle - released));
    $display("cycle %0d: first FFT beat taken %0d cycles after rst_n", cycle, attempt.start_cycle - released);
    status_cleared = 1;
    check_status("after core reset");
    check_configuration();

    // run symbols on the replayed configuration and cleared tables
    wait_idle();
    window_check(0, 0, 4);
    window_check(2, 5, 4);
    check_last("after the first symbol");
    program_notches(173, 11);
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 1024 && c < 1280) ? 12 : 0;
    program_loadings(0, loads);
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0, BEATS, 2);
    send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("before the reset with the sources running");
    check_status("before the reset with the sources running");

    // reset the core alone while the FFT and the decoder run on
    // The decoder has sent 20 of the 48 beats of one lost symbol and holds the stream of the next, and the FFT waits to
    // send a third symbol. Both streams reach the block after the reset and must be dropped by their numbers.
    clear_status(32'h0000_0001);
    sources_reset = 0;
    dec_pause_id = next_id;
    dec_pause_beat = 20;
    repeat (2) send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 1);
    first_lost = records[records.size() - 2];
    second_lost = records[records.size() - 1];
    model.reset_tables();
    status_length = 0;
    status_masked = 0;
    send_symbol(TYPE_CE);
    attempt = records[records.size() - 1];

    // wait until both lost symbols are in the block and the FFT is held
    waits = 0;
    while ((second_lost.end_cycle < 0 || dec_current != first_lost || dec_index != dec_pause_beat) &&
           waits < 20000) begin
      @(posedge clk);
      waits++;
    end
    repeat (100) @(posedge clk);
    if (second_lost.end_cycle < 0 || fft_current != attempt || !fft_valid || fft_ready !== 1'b0 ||
        attempt.start_cycle >= 0 || dec_current != first_lost || dec_index != dec_pause_beat)
      fail("the lost symbols are not both held in the block with the FFT waiting");

    @(negedge clk);
    rst_n = 0;
    first_lost.stale = 1;
    second_lost.stale = 1;
    $display("cycle %0d: rst_n asserted with symbols %0d and %0d buffered and the decoder holding their decisions",
             cycle, first_lost.id, second_lost.id);
    repeat (4) @(posedge clk);
    dec_pause_id = -1;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    reg_check("STATUS in the first cycle after core reset", STATUS, 0, '1, 1);

    // hold the stale streams while only a channel-estimation symbol is in the block
    repeat (RESET_GUARD_CYCLES) @(posedge clk);
    wait_tables_cleared();
    status_cleared = 1;
    while (attempt.eq_done_cycle < 0 || attempt.tm_done_cycle < 0) @(posedge clk);
    repeat (20) @(posedge clk);
    if (dec_current != first_lost || dec_index != dec_pause_beat || !dec_valid)
      fail("a decision beat was taken with no data symbol waiting");
    check_last("after the symbol that followed the reset");
    check_status("with the stale streams waiting");

    // restore a tone map and send six data symbols behind the two stale streams
    // The decoder skips the first, so the stale streams are dropped while it waits and the second one's stream then
    // skips it.
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 600 && c < 856) ? 1 + c % 12 : 0;
    program_loadings(0, loads);
    program_notches(97, 5);
    foreach (records[n])
      if (records[n].lost)
        if (model.judge_stream(records[n].number, next_id + symbol_base, next_id + symbol_base + 1) != STREAM_DROPPED)
          fail($sformatf("the stream of lost symbol %0d matches a data symbol's number", records[n].id));
    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
    repeat (5) send_symbol(TYPE_DATA0);
    wait_idle();
    sources_reset = 1;
    check_last("after the stale streams and a skip");
    check_status("after the stale streams and a skip");
    window_check(3, 600, 4);

    // skip in ways that the block cannot recover from, each freed by a core reset
    foreach (unrecovered[n]) skip_unrecovered(unrecovered[n]);

    // skip into a one-beat stream at 4096-QAM after 300 unloaded carriers
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 300 && c < 305) ? 12 : 0;
    program_loadings(0, loads);
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
    repeat (2) send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("after a skip into a one-beat stream");
    check_status("after a skip into a one-beat stream");

    // skip into a one-beat stream of 30 carriers at one and two bits, the rest unloaded
    // The stream's beat is the next symbol's last decision, so the finish bound and the latency assertion count
    // from its transfer, with the skipped symbol's masked export and the next pass running side by side.
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 40 && c < 70) ? 1 + c % 2 : 0;
    program_loadings(0, loads);
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
    send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("after a skip into a one-beat stream of low loadings");
    check_status("after a skip into a one-beat stream of low loadings");

    // pulse rst_n for two cycles in the middle of a 4096-QAM pass
    // The lanes hold carriers when the pulse comes, and every check of the pipeline must hold across it.
    fill(loads, 12);
    program_loadings(0, loads);
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0);
    do @(posedge clk); while (!(dec_valid && dec_ready === 1'b1));
    repeat (400) @(posedge clk);
    reset_core("in the middle of a pass", 2);
    check_configuration();
    program_loadings(0, loads);
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("after a short rst_n pulse in a pass");
    check_status("after a short rst_n pulse in a pass");

    // reset the core in scan mode, where rst_n bypasses the synchronizer
    scan_mode = 1;
    @(negedge clk);
    rst_n = 0;
    model.reset_tables();
    status_length = 0;
    status_masked = 0;
    $display("cycle %0d: rst_n asserted with scan_mode at 1", cycle);
    repeat (8) @(posedge clk);

    // release with the clock stopped, then give the core 17 edges
    // The core leaves reset at the release itself, so its 16-cycle guard is over after these edges. A core access
    // that starts 4 pclk cycles later must wait for the sweep, which cannot end while the clock stays stopped.
    clk_stopped = 1;
    #(2 * period_ns);
    rst_n = 1;
    #(2 * period_ns);
    clk_stopped = 0;
    repeat (17) @(posedge clk);
    clk_stopped = 1;
    repeat (4) @(posedge pclk);
    released = cycle;
    fork
      reg_check("LAST after the guard in scan mode", LAST, 0);
      begin
        repeat (20) @(posedge pclk);
        if (!apb_access_phase) fail("core access ended with the core clock stopped after its guard");
        $display("cycle %0d: core access waits with the clock stopped, restarting the clock", cycle);
        clk_stopped = 0;
      end
    join
    if (cycle - released < SWEEP_CYCLES)
      fail($sformatf("core access done %0d cycles after the clock restarted", cycle - released));
    status_cleared = 1;
    check_status("after the scan-mode reset");
    scan_mode = 0;

    // run symbols on the cleared tables, with no loadings left
    check_configuration();
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("at the end");
    check_status("at the end");
    report_finish();
  endtask

  //--------------------------------------------------------------------------------------------
  // Reset the APB side alone, in mid-traffic and just after writes
  task automatic run_apb_reset();
    int loads[CARRIERS];
    logic [31:0] value;
    logic [31:0] read_data;
    logic slave_error;
    bit cut;
    int carrier;
    int old_value;
    int new_value;

    // run traffic on the reset configuration, which the replay restores
    configure(EST_STEP_RESET, VAR_STEP_RESET, IMPULSE_RESET);
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 512 && c < 832) ? 2 + c % 11 : 0;
    program_loadings(0, loads);
    make_channel(seed);
    noise_amplitude = 40;

    // mask the first data symbol by a length error, so that the count is not 0 when presetn comes
    repeat (2) send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA0, BEATS, -1);
    repeat (3) send_symbol(TYPE_DATA0);
    wait_for_eq_beats(records[2], 500);
    reg_write(IMPULSE, IMPULSE_RESET);
    repeat (2) @(posedge clk);
    assert_presetn();
    $display("cycle %0d: presetn asserted in mid-traffic", cycle);
    release_presetn_and_read(EST_STEP, EST_STEP_RESET);
    check_status("after presetn in traffic", 1);
    reg_check("WIN_ADDR after presetn", WIN_ADDR, 0);
    wait_idle();
    check_status("after the traffic");
    check_last("after the traffic");

    // cut a window write that waits out an update and commit overlap
    // Only ce_shift differs from its reset value, so the data symbols in flight do not depend on when the replay lands.
    configure(32'h0000_0405, VAR_STEP_RESET, IMPULSE_RESET);
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c >= 700 && c < 800) ? 1 + c % 12 : 0;
    program_loadings(1, loads);
    carrier = 40;
    old_value = model.loading[0][carrier];
    new_value = (old_value + 6) % 13;
    window_point(0, carrier);
    send_symbol(TYPE_CE);
    repeat (3) send_symbol(TYPE_DATA1);
    // Start the write at four lanes as the first data symbol's pass begins beside the training symbol's commit.
    // That pass ends before its own commit starts, while the next symbol is still being captured, so the state macros
    // have idle cycles once that commit runs.
    if (DUT_LANES == 4) begin
      while (records[records.size() - 3].end_cycle < 0) @(posedge clk);
    end else begin
      wait_for_eq_beats(records[records.size() - 3], 1);
    end
    fork
      apb_access(1, WIN_DATA, new_value, read_data, slave_error, cut);
      begin
        wait (apb_access_phase);
        repeat (40) @(posedge clk);
        if (apb_access_phase) assert_presetn();
      end
    join
    if (presetn) begin
      fail("window write done within an update and commit overlap");
      model.loading[0][carrier] = new_value;
      assert_presetn();
    end
    $display("cycle %0d: presetn asserted with a window write waiting", cycle);

    // write the window in the first cycle after the release, which waits for the drain and the replay
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    window_write(0, 0, (model.loading[0][0] + 9) % 13);
    $display("cycle %0d: first window write after presetn done", cycle);
    window_read(0, carrier, value);
    if (value !== 32'(old_value) && value !== 32'(new_value))
      fail($sformatf("cut window write left %0d on carrier %0d, neither %0d nor %0d",
                     value, carrier, old_value, new_value));
    model.loading[0][carrier] = int'(value);
    window_check(0, 0, 1);
    check_configuration();
    wait_idle();
    check_last("after the cut window write");

    // check that the replay restored ce_shift in the core
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA1);
    wait_idle();
    check_last("after the replay");
    check_status("after the replay");

    // assert presetn 0 to 3 core cycles after a configuration write
    for (int delay = 0; delay < 4; delay++) begin
      reg_write(EST_STEP, 32'h0000_0103 + delay);
      repeat (delay) @(posedge clk);
      assert_presetn();
      release_presetn_and_read(EST_STEP, EST_STEP_RESET);
      check_configuration();
    end

    // assert presetn 0 to 3 core cycles after a finished window write
    for (int delay = 0; delay < 4; delay++) begin
      carrier = 520 + 3 * delay;
      new_value = (model.loading[0][carrier] + 5) % 13;
      window_point(0, carrier);
      reg_write(WIN_DATA, new_value);
      repeat (delay) @(posedge clk);
      assert_presetn();
      model.loading[0][carrier] = new_value;
      release_presetn_and_read(WIN_ADDR, 0);
      window_check(0, carrier, 1);
    end

    // assert presetn 0 to 3 core cycles into a window write
    for (int delay = 0; delay < 4; delay++) begin
      carrier = 600 + 5 * delay;
      old_value = model.loading[0][carrier];
      new_value = (old_value + 7) % 13;
      window_point(0, carrier);
      fork
        apb_access(1, WIN_DATA, new_value, read_data, slave_error, cut);
        begin
          wait (apb_access_phase);
          repeat (delay) @(posedge clk);
          if (apb_access_phase) assert_presetn();
        end
      join
      if (presetn) begin
        model.loading[0][carrier] = new_value;
        assert_presetn();
      end
      release_presetn_and_read(STATUS, status_expected());
      window_read(0, carrier, value);
      if (value !== 32'(old_value) && value !== 32'(new_value))
        fail($sformatf("cut window write left %0d on carrier %0d, neither %0d nor %0d",
                       value, carrier, old_value, new_value));
      $display("cycle %0d: window write cut %0d cycles in left %s value", cycle, delay,
               (value == new_value) ? "the new" : "the old");
      model.loading[0][carrier] = int'(value);
    end

    // run symbols on the replayed configuration and the loadings as read back
    send_symbol(TYPE_CE);
    repeat (2) send_symbol(TYPE_DATA0);
    wait_idle();
    check_last("at the end");
    status_cleared = 0;
    check_status("at the end");
    report_finish();
  endtask

  //--------------------------------------------------------------------------------------------
  // Space the beats, drop symbols, saturate the steps
  task automatic run_pacing();
    int loads[CARRIERS];
    int pattern[8] = '{1, 2, 12, 3, 0, 7, 12, 1};

    fft_gap_min = 3;
    fft_gap_max = 5;
    dec_gap = 12;
    configure(32'h0000_0100, 32'h0000_0000, 32'h0FFF_00FF);
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c < 512) ? pattern[c % 8] : 0;
    program_loadings(1, loads);
    program_notches(211, 50);
    make_channel(seed);
    noise_amplitude = 60;

    send_symbol(TYPE_CE, BEATS, 0, 64, 30000);
    send_symbol(TYPE_RESERVED);
    send_symbol(TYPE_CE, 300);
    send_symbol(TYPE_DATA1);
    send_symbol(TYPE_DATA1, BEATS + 5);
    send_symbol(TYPE_DATA0);
    send_symbol(TYPE_DATA1, 17);
    send_symbol(TYPE_DATA1, BEATS, 0, 40, 32000);
    wait_idle();
    check_last("after spaced symbols");
    check_status("after spaced symbols");

    // try the largest shifts
    configure(32'h0000_0F0F, 32'h0000_000F, 32'h0000_0001);
    fft_gap_min = 0;
    fft_gap_max = 9;
    dec_gap = 0;
    send_symbol(TYPE_CE);
    send_symbol(TYPE_DATA1);
    wait_idle();
    check_last("at the end");
    check_status("at the end");
    window_check(3, 0, 4);

    // time one stream offered back to back at 12, 1, 2 and 7 bits and at mixed loadings
    // The span runs from the first beat's transfer to the last one's, which is one pass of 2,048 / LANES cycles less
    // the lane groups after the last beat, so a pass that runs at full rate stays within it.
    begin
      int span_limit = CARRIERS / DUT_LANES;
      int uniform[4] = '{12, 1, 2, 7};
      symbol_record record;
      longint first_beat;
      for (int n = 0; n < 5; n++) begin
        for (int c = 0; c < CARRIERS; c++) loads[c] = (n < 4) ? uniform[n] : (c * 5 + c / 7) % 13;
        program_loadings(0, loads);
        dec_hold_id = next_id;
        send_symbol(TYPE_DATA0);
        record = records[records.size() - 1];
        while (record.end_cycle < 0) @(posedge clk);
        repeat (50) @(posedge clk);
        dec_hold_id = -1;
        do @(posedge clk); while (!(dec_valid && dec_ready === 1'b1));
        first_beat = cycle;
        wait_idle();
        $display("cycle %0d: %0d decision beats taken in %0d cycles, limit %0d", cycle, record.dec.size(),
                 record.dec_done_cycle - first_beat, span_limit);
        if (record.dec_done_cycle - first_beat > span_limit)
          fail($sformatf("symbol %0d took its decisions in %0d cycles, limit %0d", record.id,
                         record.dec_done_cycle - first_beat, span_limit));
      end
      check_last("after the timed streams");
    end
    report_finish();
  endtask

  //--------------------------------------------------------------------------------------------
  // Read an SNR through the window and bound its wait in pclk cycles
  task automatic timed_snr_read(int carrier, string when);
    logic [31:0] value;
    realtime started;
    int waited;
    window_point(3, carrier);
    started = $realtime;
    reg_read(WIN_DATA, value);
    window_carrier = (carrier + 1) % CARRIERS;
    waited = int'(($realtime - started) / 20.0);
    $display("cycle %0d: SNR of carrier %0d read %s after %0d pclk cycles", cycle, carrier, when, waited);
    if (waited > WINDOW_WAIT_LIMIT)
      fail($sformatf("window read %s took %0d pclk cycles, limit %0d", when, waited, WINDOW_WAIT_LIMIT));
    if (value !== 32'(model.snr[carrier]))
      fail($sformatf("window read %s of carrier %0d gave %h, expected %h", when, carrier, value, model.snr[carrier]));
  endtask

  function automatic symbol_record newest_masked();
    symbol_record newest = records[records.size() - 1];
    if (!newest.masked) fail($sformatf("symbol %0d is not masked in the model", newest.id));
    return newest;
  endfunction

  // Stall the sinks through masked exports while the window reads, then overlap the next update with one
  // Every variance is 0x7FFF after the reset, so the first symbol is accepted and k = 0 masks every later one.
  task automatic run_masked_exports();
    int loads[CARRIERS];
    symbol_record held;
    longint first_beat;
    int reads;

    eq_ready_percent = 100;
    tm_ready_percent = 100;
    reset_core("before the masked exports");
    configure(EST_STEP_RESET, 32'h0000_0000, 32'h0000_0000);
    noise_amplitude = 4;
    send_symbol(TYPE_CE);
    if (records[records.size() - 1].masked) fail("the first symbol after the reset is masked in the model");

    // hold one sink from 50 beats into the export and read the window 10 cycles later
    for (int sink = 0; sink < 2; sink++) begin
      send_symbol(TYPE_CE);
      held = newest_masked();
      wait_for_eq_beats(held, 50);
      if (sink == 0) eq_block = 1;
      else tm_block = 1;
      repeat (10) @(posedge clk);
      fork
        timed_snr_read(5 + sink, (sink == 0) ? "with the equalizer held" : "with the tone-map generator held");
        begin
          repeat (3000) @(posedge clk);
          eq_block = 0;
          tm_block = 0;
        end
      join
      wait_idle();
    end

    // stall both sinks in bursts and read the window now and then
    send_symbol(TYPE_CE);
    held = newest_masked();
    wait_for_eq_beats(held, 1);
    reads = 0;
    fork
      while (held.eq_done_cycle < 0 || held.tm_done_cycle < 0) begin
        eq_block = (pick(generator_random, 0, 1) != 0);
        tm_block = (pick(generator_random, 0, 1) != 0);
        repeat (pick(generator_random, 20, 300)) @(posedge clk);
      end
      while (held.eq_done_cycle < 0 || held.tm_done_cycle < 0) begin
        timed_snr_read(pick(generator_random, 0, CARRIERS - 1), "with both sinks in bursts");
        reads++;
        repeat (pick(generator_random, 50, 400)) @(posedge clk);
      end
    join
    eq_block = 0;
    tm_block = 0;
    $display("cycle %0d: %0d window reads during the bursts", cycle, reads);
    wait_idle();

    // send a data symbol right behind a masked one with both sinks ready
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c < 256) ? 2 : 0;
    program_loadings(0, loads);
    send_symbol(TYPE_CE);
    held = newest_masked();
    send_symbol(TYPE_DATA0);
    do @(posedge clk);
    while (!(dec_valid === 1'b1 && dec_ready === 1'b1));
    first_beat = cycle;
    wait_idle();
    $display("cycle %0d: first decision beat at cycle %0d, last export beats of the masked symbol at %0d and %0d",
             cycle, first_beat, held.eq_done_cycle, held.tm_done_cycle);
    if (first_beat >= held.eq_done_cycle || first_beat >= held.tm_done_cycle)
      fail("the update did not overlap the masked export");
    check_last("after the masked exports");
    check_status("after the masked exports");
  endtask

  //--------------------------------------------------------------------------------------------
  // Hold both sinks randomly and for long stretches
  task automatic run_backpressure();
    int loads[CARRIERS];

    configure(32'h0000_0300, 32'h0000_0001, 32'h0080_0020);
    for (int c = 0; c < CARRIERS; c++) loads[c] = (c < 640 || c >= 1900) ? 12 : 0;
    program_loadings(0, loads);
    make_channel(seed);
    noise_amplitude = 40;
    eq_ready_percent = 60;
    tm_ready_percent = 25;

    repeat (2) send_symbol(TYPE_CE);
    repeat (3) send_symbol(TYPE_DATA0);
    wait_for_eq_beats(records[2], 100);
    eq_block = 1;
    repeat (3000) @(posedge clk);
    eq_block = 0;
    wait_for_eq_beats(records[3], 700);
    tm_block = 1;
    eq_ready_percent = 100;
    repeat (4500) @(posedge clk);
    tm_block = 0;
    tm_ready_percent = 90;
    eq_ready_percent = 10;
    send_symbol(TYPE_DATA0, BEATS, 0, 200, 12000, 100);
    send_symbol(TYPE_CE);
    wait_idle();
    check_last("at the end");
    check_status("at the end");
    run_masked_exports();

    // skip a symbol while an older masked symbol's export is held by the equalizer
    // The skipped symbol's decision waits in commit, and the next pass must not decide before it has moved on.
    begin
      symbol_record held;
      reset_core("before a skip behind a held masked export");
      eq_ready_percent = 100;
      tm_ready_percent = 100;
      configure(32'h0000_0402, 32'h0000_0000, 32'h0000_0000);
      for (int c = 0; c < CARRIERS; c++) loads[c] = (c < 256) ? 2 : 0;
      program_loadings(0, loads);
      noise_amplitude = 4;
      send_symbol(TYPE_CE);
      send_symbol(TYPE_CE);
      held = newest_masked();
      send_symbol(TYPE_DATA0, BEATS, 0, 0, 20000, -1, 0, 1);
      send_symbol(TYPE_DATA0);
      wait_for_eq_beats(held, 50);
      eq_block = 1;
      $display("cycle %0d: equalizer held for 3000 cycles in the masked export of symbol %0d", cycle, held.id);
      repeat (3000) @(posedge clk);
      eq_block = 0;
      wait_idle();
      check_last("after a skip behind a held masked export");
      check_status("after a skip behind a held masked export");
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Randomize symbols, pacing, sinks, banks and configuration
  task automatic random_configuration();
    configure(32'((pick(generator_random, 1, 6) << 8) | pick(generator_random, 0, 4)),
              32'(pick(generator_random, 0, 4)),
              32'((pick(generator_random, 0, 600) << 16) | pick(generator_random, 2, 128)));
  endtask

  task automatic random_loadings(int bank);
    int loads[CARRIERS];
    int first = pick(generator_random, 0, CARRIERS - 1);
    int count = pick(generator_random, 32, 600);
    loads = model.loading[bank];
    for (int n = 0; n < count; n++) loads[(first + n) % CARRIERS] = pick(generator_random, 0, 12);
    program_loadings(bank, loads);
  endtask

  task automatic random_pacing();
    fft_gap_min = 0;
    fft_gap_max = (pick(generator_random, 0, 2) == 0) ? pick(generator_random, 1, 6) : 0;
    dec_gap = (pick(generator_random, 0, 2) == 0) ? pick(generator_random, 1, 4) : 0;
    eq_ready_percent = (pick(generator_random, 0, 1) == 0) ? pick(generator_random, 20, 99) : 100;
    tm_ready_percent = (pick(generator_random, 0, 1) == 0) ? pick(generator_random, 20, 99) : 100;
    $display("cycle %0d: FFT gaps up to %0d, decision gaps %0d, equalizer ready %0d%%, tone-map ready %0d%%",
             cycle, fft_gap_max, dec_gap, eq_ready_percent, tm_ready_percent);
  endtask

  task automatic run_random();
    int bank = 0;
    int roll;
    int beats;
    int change;
    logic [31:0] value;
    bit skips = (seed == 2 || seed == 3);
    int skip_count = 0;

    make_channel(seed);
    noise_amplitude = pick(generator_random, 8, 80);
    random_configuration();
    random_loadings(0);
    random_loadings(1);
    program_notches(pick(generator_random, 90, 400), pick(generator_random, 0, 89));
    repeat (2) send_symbol(TYPE_CE);

    for (int n = 0; n < 18; n++) begin
      if (pick(generator_random, 0, 3) == 0) random_pacing();
      roll = pick(generator_random, 0, 99);
      beats = (pick(generator_random, 0, 9) == 0) ? BEATS + pick(generator_random, 1, 8) : BEATS;
      change = 0;
      if (roll >= 25 && roll < 32) change = (pick(generator_random, 0, 1) == 0) ? -1 : pick(generator_random, 1, 2);
      if (change < 0 && model.beat_count(bank) < 2) change = 1;
      if (roll < 20) send_symbol(TYPE_CE, beats);
      else if (roll < 25) send_symbol((roll < 23) ? TYPE_RESERVED : bank, pick(generator_random, 1, BEATS - 1));
      else if (roll < 35) send_symbol(bank, beats, change);
      else if (roll < 45) send_symbol(bank, beats, 0, pick(generator_random, 1, 700), pick(generator_random, 500, 30000));
      else if (skips && roll >= 85) begin
        // let the decoder skip a symbol, and send the next one's stream
        send_symbol(bank, beats, 0, 0, 20000, -1, 0, 1);
        send_symbol(bank);
        skip_count++;
      end
      else send_symbol(bank, beats);

      if (step_mode) begin
        wait_idle();
        check_last("after the symbol");
      end

      // switch banks and rewrite the one left idle
      if (pick(generator_random, 0, 5) == 0) begin
        bank = 1 - bank;
        $display("cycle %0d: decisions now on bank %0d", cycle, bank);
        if (status_mask() != '1) send_symbol(TYPE_CE);
        wait_bank_captured(1 - bank);
        wait_bank_free(1 - bank);
        random_loadings(1 - bank);
      end

      // check an idle core, sometimes with a new configuration
      if (pick(generator_random, 0, 4) == 0) begin
        wait_idle();
        check_last("at an idle point");
        check_status("at an idle point");
        window_check(3, pick(generator_random, 0, CARRIERS - 1), 3);
        if (pick(generator_random, 0, 1) == 0) clear_status(32'(pick(generator_random, 0, 7)) | 32'hFFFF_0000);
        if (pick(generator_random, 0, 1) == 0) random_configuration();
      end
    end
    wait_idle();
    check_last("at the end");
    check_status("at the end");
    if (skips) $display("cycle %0d: %0d symbols skipped by the decoder", cycle, skip_count);
  endtask

  //--------------------------------------------------------------------------------------------
  initial begin
    longint limit_cycles;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    step_mode = $test$plusargs("step");
    generator_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    fft_random = generator_random ^ 32'h0F0F_1111;
    dec_random = generator_random ^ 32'h2222_3333;
    eq_random = generator_random ^ 32'h4444_5555;
    tm_random = generator_random ^ 32'h6666_7777;
    apb_random = generator_random ^ 32'h8888_9999;
    symbol_base = int'((seed * 7) % 16);
    model = new();
    $display("ce_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // stop a run that hangs
    // The training run sends about 300 symbols to wrap the masked count, so it needs more time.
    limit_cycles = (test_name == "training") ? 1_000_000 : 600_000;
    fork
      begin
        #(limit_cycles * period_ns);
        $display("BENCH FAIL: watchdog after %0d cycles", limit_cycles);
        $finish;
      end
    join_none

    power_on();
    case (test_name)
      "sustained": run_sustained();
      "training": run_training();
      "banks": run_banks();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "pacing": run_pacing();
      "backpressure": run_backpressure();
      "random": run_random();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_idle();
    check_quiet(16);
    $display("fft_ready held at 0 for at most %0d of the block's own cycles, at cycle %0d, bound %0d, longest span %0d",
             fft_ready_low_most, fft_ready_low_cycle, FFT_READY_LIMIT, fft_ready_span_most);
    if (records.size() == 0 && test_name != "") fail("no symbol was sent");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
