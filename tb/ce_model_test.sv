// Reference model self-test

module ce_model_test;
  import ce_model_pkg::*;

  int errors = 0;

  task automatic expect_carrier(string name, carrier_result_t got,
                                int est_i, int est_q, int variance, int snr, bit flag);
    if (got.est_i !== est_i || got.est_q !== est_q || got.variance !== variance ||
        got.snr !== snr || got.flag !== flag) begin
      $display("FAIL %s: got H'=(%0d,%0d) V'=%0d S'=%0d F=%0d, expected (%0d,%0d) %0d %0d %0d",
               name, got.est_i, got.est_q, got.variance, got.snr, got.flag,
               est_i, est_q, variance, snr, flag);
      errors++;
    end else begin
      $display("ok   %s", name);
    end
  endtask

  task automatic expect_int(string name, int got, int expected);
    if (got !== expected) begin
      $display("FAIL %s: got %0d, expected %0d", name, got, expected);
      errors++;
    end
  endtask

  initial begin
    ce_model model;
    int xi[CARRIERS];
    int xq[CARRIERS];
    int index_i[CARRIERS];
    int index_q[CARRIERS];
    int yi[CARRIERS];
    int yq[CARRIERS];
    bit complete[CARRIERS];
    bit [63:0] beats[$];
    bit [63:0] short_beats[$];
    real exact;

    // check the log table against its definition
    for (int j = 0; j < 32; j++) begin
      exact = 32.0 * $ln(1.0 + j / 32.0) / $ln(2.0);
      expect_int($sformatf("T[%0d]", j), LOG_TABLE[j], int'(exact));
    end
    expect_int("L(0)", log32(0), 0);
    expect_int("L(1)", log32(1), 0);
    expect_int("L(3)", log32(3), 51);
    expect_int("L(32767)", log32(32767), 479);
    expect_int("L(4183)", log32(4183), 384);
    expect_int("L(3836642)", log32(3836642), 699);

    // carriers worked by hand from the carrier arithmetic
    expect_carrier("training carrier",
      carrier_update(1000, -500, 2000, 1000, 32767, 0, 45, -45, 2, 3, 64),
      1769, 841, 32767, 35, 0);
    expect_carrier("flagged data carrier",
      carrier_update(300, 200, 5000, -3000, 100, 50, -21, 35, 4, 3, 64),
      4874, -2938, 4183, 108, 1);
    expect_carrier("saturated carrier",
      carrier_update(32767, -32768, -30000, 30000, 500, 9, 45, 45, 0, 0, 255),
      -30001, -16079, 32767, 134, 1);
    expect_carrier("zero estimate",
      carrier_update(0, 0, 0, 0, 32767, 7, 32, 0, 2, 3, 64),
      0, 0, 28671, 0, 0);
    expect_carrier("negative SNR",
      carrier_update(10, 0, 1, 0, 1000, 3, 32, 0, 4, 3, 64),
      1, 0, 875, 0, 0);

    // points and Gray coding
    expect_int("point 12b", axis_point(gray_decode(gray_encode(40), 6), 6), 17);
    expect_int("point 6b low", axis_point(0, 6), -63);
    expect_int("point 1b", axis_point(1, 1), 32);
    expect_int("point 2b", axis_point(1, 2), -16);

    // reference sequence
    model = new();
    model.ce_points(xi, xq);
    for (int c = 0; c < 7; c++) begin
      expect_int($sformatf("ce xI[%0d]", c), xi[c], 45);
      expect_int($sformatf("ce xQ[%0d]", c), xq[c], 45);
    end
    expect_int("ce xI[7]", xi[7], -45);
    expect_int("ce xQ[7]", xq[7], 45);

    // decision stream of a few loaded carriers
    model.loading[0][0] = 12;
    model.loading[0][1] = 3;
    model.loading[0][2] = 1;
    model.loading[0][4] = 2;
    for (int c = 0; c < CARRIERS; c++) begin
      index_i[c] = 0;
      index_q[c] = 0;
    end
    index_i[0] = 40;
    index_q[0] = 5;
    index_i[1] = 2;
    index_q[1] = 1;
    index_i[4] = 1;
    index_q[4] = 1;
    model.encode(0, index_i, index_q, beats);
    expect_int("beats", beats.size(), 1);
    expect_int("stream", int'(beats[0][17:0]), 18'h071FC | (3 << 16));
    model.data_points(0, beats, xi, xq, complete);
    expect_int("c0 xI", xi[0], 17);
    expect_int("c0 xQ", xq[0], -53);
    expect_int("c1 xI", xi[1], 16);
    expect_int("c1 xQ", xq[1], 32);
    expect_int("c2 xI", xi[2], -32);
    expect_int("c2 xQ", xq[2], 0);
    expect_int("c3 xI", xi[3], 0);
    expect_int("c4 xI", xi[4], 32);
    expect_int("c4 xQ", xq[4], 32);

    // a short stream leaves the carriers past it alone
    for (int c = 0; c < CARRIERS; c++) model.loading[0][c] = 12;
    model.encode(0, index_i, index_q, beats);
    expect_int("beats at 12 bits", beats.size(), 384);
    short_beats = beats;
    void'(short_beats.pop_back());
    for (int c = 0; c < CARRIERS; c++) begin
      yi[c] = 1000;
      yq[c] = -1000;
    end
    model.symbol(TYPE_DATA0, yi, yq, short_beats);
    expect_int("short length error", model.length_error, 1);
    expect_int("short masked", model.masked, 1);
    expect_int("short updated", model.updated, 2042);
    expect_int("short estimate kept", model.est_i[0], 0);
    expect_int("short decided", model.decided, 1);

    // an accepted symbol moves the tables and the export
    model.symbol(TYPE_DATA0, yi, yq, beats);
    expect_int("accepted", model.masked, 0);
    expect_int("updated", model.updated, 2048);
    expect_int("variance after", model.variance[5], 32767 + ((((1000 * 1000 * 2) >> 4 > 32767 ?
               32767 : (1000 * 1000 * 2) >> 4) - 32767) >>> 3));
    expect_int("eq beat", int'(model.eq_beat[0][15:0]), model.est_i[0] & 16'hFFFF);
    expect_int("tm beat", int'(model.tm_beat[1][15:8]), model.snr[3]);

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d", errors);
    $finish;
  end
endmodule
