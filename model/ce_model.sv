// Channel estimator reference model

`timescale 1ns / 1ps

package ce_model_pkg;

  localparam int CARRIERS = 2048;
  localparam int BEATS = 1024;
  localparam int TYPE_DATA0 = 0;
  localparam int TYPE_DATA1 = 1;
  localparam int TYPE_CE = 2;
  localparam int TYPE_RESERVED = 3;
  localparam int VARIANCE_MAX = 32767;
  localparam int SYMBOL_NUMBERS = 16;

  localparam int LOG_TABLE[32] = '{
    0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
    19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31};

  // Outcome of a decision stream's first beat
  typedef enum {STREAM_TAKEN, STREAM_SKIPS, STREAM_DROPPED} stream_verdict_t;

  typedef struct {
    int est_i;
    int est_q;
    int variance;
    int snr;
    bit flag;
  } carrier_result_t;

  function automatic int sat16(longint x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return int'(x);
  endfunction

  function automatic longint rnd(longint x, int s);
    longint half = longint'(1) << (s - 1);
    return (x + half) >>> s;
  endfunction

  // Return log2 in units of 1/32
  function automatic int log32(longint x);
    int n;
    int j;
    if (x <= 0) return 0;
    n = 0;
    while ((x >> (n + 1)) != 0) n++;
    if (n >= 5) j = int'((x >> (n - 5)) & 31);
    else j = int'((x << (5 - n)) & 31);
    return 32 * n + LOG_TABLE[j];
  endfunction

  function automatic int gray_decode(int w, int m);
    int index = 0;
    int bit_value = 0;
    for (int j = m - 1; j >= 0; j--) begin
      bit_value = bit_value ^ ((w >> j) & 1);
      index |= bit_value << j;
    end
    return index;
  endfunction

  function automatic int gray_encode(int index);
    return index ^ (index >> 1);
  endfunction

  // Return the axis point of index i on m bits, in units of 1/64
  function automatic int axis_point(int index, int m);
    if (m == 0) return 0;
    return (2 * index - ((1 << m) - 1)) * (1 << (6 - m));
  endfunction

  function automatic int bits_i(int b);
    return (b + 1) / 2;
  endfunction

  function automatic carrier_result_t carrier_update(
      int yi, int yq, int hi, int hq, int v, int s, int xi, int xq,
      int m, int var_shift, int k);
    carrier_result_t r;
    longint pi, pq, ei, eq, si, sq, gi, gq, e, a;
    int d;

    // form the expected carrier and error
    pi = longint'(hi) * xi - longint'(hq) * xq;
    pq = longint'(hi) * xq + longint'(hq) * xi;
    ei = yi - (pi >>> 6);
    eq = yq - (pq >>> 6);
    si = sat16(ei);
    sq = sat16(eq);

    // correlate and square the error
    gi = si * xi + sq * xq;
    gq = sq * xi - si * xq;
    e = (si * si + sq * sq) >> 4;
    if (e > VARIANCE_MAX) e = VARIANCE_MAX;

    // step the estimate and variance, flag an impulse
    r.est_i = sat16(hi + rnd(gi, 6 + m));
    r.est_q = sat16(hq + rnd(gq, 6 + m));
    r.variance = v + int'((e - v) >>> var_shift);
    r.flag = (v != VARIANCE_MAX) && (4 * e > longint'(k) * v);

    // convert to SNR in quarter decibels
    a = longint'(r.est_i) * r.est_i + longint'(r.est_q) * r.est_q;
    if (a == 0) begin
      r.snr = 0;
    end else begin
      d = log32(a) - log32((r.variance < 1) ? 1 : r.variance) - 128;
      d = (d * 385 + 512) >>> 10;
      r.snr = (d < 0) ? 0 : (d > 255) ? 255 : d;
    end
    return r;
  endfunction

  class ce_model;
    int ce_shift;
    int data_shift;
    int var_shift;
    int k;
    int count_limit;

    int est_i[CARRIERS];
    int est_q[CARRIERS];
    int variance[CARRIERS];
    int snr[CARRIERS];
    bit notch[CARRIERS];
    int loading[2][CARRIERS];

    // verdict of the last symbol
    bit masked;
    bit length_error;
    int flagged;
    int updated;
    int decided;

    // decision streams dropped as stale, modulo 256
    int dropped;

    // symbols masked since the last core reset, modulo 256
    int masked_symbols;

    bit [95:0] eq_beat[BEATS];
    bit [15:0] tm_beat[BEATS];

    function new();
      reset_config();
      reset_tables();
    endfunction

    function void reset_config();
      write_est_step(32'h0000_0402);
      write_var_step(32'h0000_0003);
      write_impulse(32'h0800_0040);
    endfunction

    function void write_est_step(bit [31:0] value);
      ce_shift = int'(value[3:0]);
      data_shift = int'(value[11:8]);
    endfunction

    function void write_var_step(bit [31:0] value);
      var_shift = int'(value[3:0]);
    endfunction

    function void write_impulse(bit [31:0] value);
      k = int'(value[7:0]);
      count_limit = int'(value[27:16]);
    endfunction

    // Clear the tables as the sweep after a core reset does
    function void reset_tables();
      for (int c = 0; c < CARRIERS; c++) begin
        est_i[c] = 0;
        est_q[c] = 0;
        variance[c] = VARIANCE_MAX;
        snr[c] = 0;
        notch[c] = 0;
        loading[0][c] = 0;
        loading[1][c] = 0;
      end
      decided = 0;
      dropped = 0;
      masked_symbols = 0;
      masked = 0;
      length_error = 0;
      flagged = 0;
      updated = 0;
      fill_export();
    endfunction

    function int stream_bits(int bank);
      int total = 0;
      for (int c = 0; c < CARRIERS; c++) total += loading[bank][c];
      return total;
    endfunction

    function int beat_count(int bank);
      int total = stream_bits(bank);
      return (total == 0) ? 1 : (total + 63) / 64;
    endfunction

    // Gray-code the chosen indices into a decision stream of B beats
    function void encode(int bank, const ref int index_i[CARRIERS],
                         const ref int index_q[CARRIERS], ref bit [63:0] beats[$]);
      int position = 0;
      int b, mi, mq, w;
      beats.delete();
      for (int n = 0; n < beat_count(bank); n++) beats.push_back('0);
      for (int c = 0; c < CARRIERS; c++) begin
        b = loading[bank][c];
        mi = bits_i(b);
        mq = b - mi;
        w = gray_encode(index_i[c] & ((1 << mi) - 1))
          | (gray_encode(index_q[c] & ((1 << mq) - 1)) << mi);
        for (int j = 0; j < b; j++) begin
          beats[position / 64][position % 64] = w[j];
          position++;
        end
      end
    endfunction

    // Generate the points of a channel-estimation symbol
    function void ce_points(ref int xi[CARRIERS], ref int xq[CARRIERS]);
      bit [14:0] state = '1;
      bit first, second;
      for (int c = 0; c < CARRIERS; c++) begin
        first = state[14] ^ state[13];
        state = {state[13:0], first};
        second = state[14] ^ state[13];
        state = {state[13:0], second};
        xi[c] = first ? -45 : 45;
        xq[c] = second ? -45 : 45;
      end
    endfunction

    // Remap a decision stream into points. A carrier past the end of a short stream gets no update.
    function void data_points(int bank, const ref bit [63:0] beats[$],
                              ref int xi[CARRIERS], ref int xq[CARRIERS],
                              ref bit complete[CARRIERS]);
      int available = 64 * beats.size();
      int position = 0;
      int b, mi, mq, w;
      for (int c = 0; c < CARRIERS; c++) begin
        b = loading[bank][c];
        mi = bits_i(b);
        mq = b - mi;
        complete[c] = (position + b <= available);
        w = 0;
        if (complete[c])
          for (int j = 0; j < b; j++) w |= int'(beats[(position + j) / 64][(position + j) % 64]) << j;
        position += b;
        xi[c] = axis_point(gray_decode(w & ((1 << mi) - 1), mi), mi);
        xq[c] = axis_point(gray_decode((w >> mi) & ((1 << mq) - 1), mq), mq);
      end
    endfunction

    // Run the update pass, verdict and commit of one decided symbol
    function void symbol(int kind, const ref int yi[CARRIERS], const ref int yq[CARRIERS],
                         const ref bit [63:0] beats[$]);
      int xi[CARRIERS];
      int xq[CARRIERS];
      bit complete[CARRIERS];
      bit update[CARRIERS];
      carrier_result_t result[CARRIERS];
      int bank = (kind == TYPE_DATA1) ? 1 : 0;
      int step;

      if (kind == TYPE_CE) begin
        ce_points(xi, xq);
        step = ce_shift;
        length_error = 0;
        for (int c = 0; c < CARRIERS; c++) update[c] = !notch[c];
      end else begin
        data_points(bank, beats, xi, xq, complete);
        step = data_shift;
        length_error = (beats.size() != beat_count(bank));
        for (int c = 0; c < CARRIERS; c++)
          update[c] = !notch[c] && loading[bank][c] > 0 && complete[c];
      end

      flagged = 0;
      updated = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (update[c]) begin
          result[c] = carrier_update(yi[c], yq[c], est_i[c], est_q[c], variance[c], snr[c],
                                     xi[c], xq[c], step, var_shift, k);
          flagged += int'(result[c].flag);
          updated++;
        end
      end

      masked = length_error || (flagged > count_limit);
      decided = (decided + 1) % 256;
      if (masked) masked_symbols = (masked_symbols + 1) % 256;

      if (!masked)
        for (int c = 0; c < CARRIERS; c++)
          if (update[c]) begin
            est_i[c] = result[c].est_i;
            est_q[c] = result[c].est_q;
            variance[c] = result[c].variance;
            snr[c] = result[c].snr;
          end
      fill_export();
    endfunction

    // Decide a data symbol whose stream the decoder skipped
    // Its pass takes no bits, so no carrier is updated, and it is masked without a length error.
    function void skip_symbol();
      length_error = 0;
      flagged = 0;
      updated = 0;
      masked = 1;
      decided = (decided + 1) % 256;
      masked_symbols = (masked_symbols + 1) % 256;
      fill_export();
    endfunction

    function bit [47:0] eq_carrier(int c);
      return {notch[c], 15'(variance[c]), 16'(est_q[c]), 16'(est_i[c])};
    endfunction

    function void fill_export();
      for (int n = 0; n < BEATS; n++) begin
        eq_beat[n] = {eq_carrier(2 * n + 1), eq_carrier(2 * n)};
        tm_beat[n] = {8'(snr[2 * n + 1]), 8'(snr[2 * n])};
      end
    endfunction

    function int next_number(int number);
      return (number + 1) % SYMBOL_NUMBERS;
    endfunction

    // Judge a stream's first beat against the oldest captured data symbol that waits for decisions
    // A stream with another number is dropped whole through dec_last and counted, and the symbol keeps waiting.
    // The decoder sends a symbol's stream before the FFT sends the symbol 16 later, so a stale stream is 1 to 15
    // symbols old and its number never equals the waiting one.
    function bit take_stream(int stream_number, int waiting_number);
      if ((stream_number % SYMBOL_NUMBERS) == (waiting_number % SYMBOL_NUMBERS)) return 1;
      dropped = (dropped + 1) % 256;
      return 0;
    endfunction

    // Judge a stream's first beat against the waiting data symbol and the symbol queued behind it
    // A stream with the number of the queued symbol skips the waiting one, but only when the queued one is a data
    // symbol. Give queued_number as -1 when no symbol is queued or the queued one is not a data symbol.
    function stream_verdict_t judge_stream(int stream_number, int waiting_number, int queued_number);
      if ((stream_number % SYMBOL_NUMBERS) == (waiting_number % SYMBOL_NUMBERS)) return STREAM_TAKEN;
      if (queued_number >= 0 && (stream_number % SYMBOL_NUMBERS) == (queued_number % SYMBOL_NUMBERS))
        return STREAM_SKIPS;
      dropped = (dropped + 1) % 256;
      return STREAM_DROPPED;
    endfunction

    function bit [31:0] status_count();
      return {8'(masked_symbols), 8'(dropped), 16'd0};
    endfunction

    function bit [31:0] last_register();
      return {8'(decided), 7'd0, masked, 4'd0, 12'(flagged)};
    endfunction
  endclass

endpackage
