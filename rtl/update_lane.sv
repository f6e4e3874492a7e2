// Update lane

module update_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_update,
  input  logic               in_ce,
  input  logic               in_last,
  input  logic [10:0]        in_carrier,
  input  logic signed [15:0] in_y_i,
  input  logic signed [15:0] in_y_q,
  input  logic signed [15:0] in_h_i,
  input  logic signed [15:0] in_h_q,
  input  logic [14:0]        in_var,
  input  logic               in_notch,
  input  logic [7:0]         in_snr,
  input  logic signed [6:0]  in_x_i,
  input  logic signed [6:0]  in_x_q,
  input  logic [3:0]         cfg_ce_shift,
  input  logic [3:0]         cfg_data_shift,
  input  logic [3:0]         cfg_var_shift,
  input  logic [7:0]         cfg_k,
  output logic               out_valid,
  output logic               out_last,
  output logic [10:0]        out_carrier,
  output logic [63:0]        out_word,
  output logic               out_flag
);

  // Clamp to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Look up the log mantissa
  function automatic logic [4:0] log_fraction(input logic [4:0] index);
    case (index)
      5'd0:    return 5'd0;
      5'd1:    return 5'd1;
      5'd2:    return 5'd3;
      5'd3:    return 5'd4;
      5'd4:    return 5'd5;
      5'd5:    return 5'd7;
      5'd6:    return 5'd8;
      5'd7:    return 5'd9;
      5'd8:    return 5'd10;
      5'd9:    return 5'd11;
      5'd10:   return 5'd13;
      5'd11:   return 5'd14;
      5'd12:   return 5'd15;
      5'd13:   return 5'd16;
      5'd14:   return 5'd17;
      5'd15:   return 5'd18;
      5'd16:   return 5'd19;
      5'd17:   return 5'd20;
      5'd18:   return 5'd21;
      5'd19:   return 5'd22;
      5'd20:   return 5'd22;
      5'd21:   return 5'd23;
      5'd22:   return 5'd24;
      5'd23:   return 5'd25;
      5'd24:   return 5'd26;
      5'd25:   return 5'd27;
      5'd26:   return 5'd27;
      5'd27:   return 5'd28;
      5'd28:   return 5'd29;
      5'd29:   return 5'd30;
      5'd30:   return 5'd31;
      default: return 5'd31;
    endcase
  endfunction

  // Take log2 in units of 1/32
  // The table never exceeds 31, so the sum 32 n + T[j] is a concatenation.
  function automatic logic [9:0] log2_fixed(input logic [31:0] value);
    logic [4:0] msb;
    msb = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (value[i]) begin
        msb = 5'(i);
      end
    end
    return {msb, log_fraction(5'((value << (5'd31 - msb)) >> 26))};
  endfunction

  // Form the expected carrier and the error
  logic signed [23:0] expected_i;
  logic signed [23:0] expected_q;
  logic signed [17:0] error_i;
  logic signed [17:0] error_q;

  assign expected_i = 24'(in_h_i * in_x_i) - 24'(in_h_q * in_x_q);
  assign expected_q = 24'(in_h_i * in_x_q) + 24'(in_h_q * in_x_i);
  assign error_i = 18'(in_y_i) - 18'(expected_i >>> 6);
  assign error_q = 18'(in_y_q) - 18'(expected_q >>> 6);

  logic               clk_stage4;
  logic               stage4_valid;
  logic               stage4_last;
  logic               stage4_update;
  logic               stage4_ce;
  logic [10:0]        stage4_carrier;
  logic signed [15:0] stage4_error_i;
  logic signed [15:0] stage4_error_q;
  logic signed [15:0] stage4_h_i;
  logic signed [15:0] stage4_h_q;
  logic signed [6:0]  stage4_x_i;
  logic signed [6:0]  stage4_x_q;
  logic [14:0]        stage4_var;
  logic               stage4_notch;
  logic [7:0]         stage4_snr;

  clock_gate u_cg_stage4 (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gclk       (clk_stage4)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_last <= 1'b0;
    end else begin
      stage4_valid <= in_valid;
      stage4_last <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      stage4_update <= 1'b0;
      stage4_ce <= 1'b0;
      stage4_carrier <= '0;
      stage4_error_i <= '0;
      stage4_error_q <= '0;
      stage4_h_i <= '0;
      stage4_h_q <= '0;
      stage4_x_i <= '0;
      stage4_x_q <= '0;
      stage4_var <= '0;
      stage4_notch <= 1'b0;
      stage4_snr <= '0;
    end else begin
      stage4_update <= in_update;
      stage4_ce <= in_ce;
      stage4_carrier <= in_carrier;
      stage4_error_i <= saturate(20'(error_i));
      stage4_error_q <= saturate(20'(error_q));
      stage4_h_i <= in_h_i;
      stage4_h_q <= in_h_q;
      stage4_x_i <= in_x_i;
      stage4_x_q <= in_x_q;
      stage4_var <= in_var;
      stage4_notch <= in_notch;
      stage4_snr <= in_snr;
    end
  end

  // Correlate and square the error
  // The product k V is formed here rather than in stage 6, so that the
  // impulse compare is a bare compare behind the register.
  logic signed [23:0] correlation_i;
  logic signed [23:0] correlation_q;
  logic [31:0]        error_power;
  logic [27:0]        error_scaled;
  logic [14:0]        error_energy;
  logic [22:0]        flag_threshold;

  assign correlation_i = 24'(stage4_error_i * stage4_x_i) + 24'(stage4_error_q * stage4_x_q);
  assign correlation_q = 24'(stage4_error_q * stage4_x_i) - 24'(stage4_error_i * stage4_x_q);
  assign error_power = 32'(stage4_error_i * stage4_error_i) + 32'(stage4_error_q * stage4_error_q);
  assign error_scaled = 28'(error_power >> 4);
  assign error_energy = (error_scaled > 28'd32767) ? 15'h7fff : error_scaled[14:0];
  assign flag_threshold = cfg_k * stage4_var;

  logic               clk_stage5;
  logic               stage5_valid;
  logic               stage5_last;
  logic               stage5_update;
  logic               stage5_ce;
  logic [10:0]        stage5_carrier;
  logic signed [23:0] stage5_correlation_i;
  logic signed [23:0] stage5_correlation_q;
  logic [14:0]        stage5_energy;
  logic [22:0]        stage5_threshold;
  logic signed [15:0] stage5_h_i;
  logic signed [15:0] stage5_h_q;
  logic [14:0]        stage5_var;
  logic               stage5_notch;
  logic [7:0]         stage5_snr;

  clock_gate u_cg_stage5 (
    .clk        (clk),
    .enable     (stage4_valid),
    .test_enable(scan_en),
    .gclk       (clk_stage5)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_last <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_last <= stage4_last;
    end
  end

  always_ff @(posedge clk_stage5 or negedge rst_n) begin
    if (!rst_n) begin
      stage5_update <= 1'b0;
      stage5_ce <= 1'b0;
      stage5_carrier <= '0;
      stage5_correlation_i <= '0;
      stage5_correlation_q <= '0;
      stage5_energy <= '0;
      stage5_threshold <= '0;
      stage5_h_i <= '0;
      stage5_h_q <= '0;
      stage5_var <= '0;
      stage5_notch <= 1'b0;
      stage5_snr <= '0;
    end else begin
      stage5_update <= stage4_update;
      stage5_ce <= stage4_ce;
      stage5_carrier <= stage4_carrier;
      stage5_correlation_i <= correlation_i;
      stage5_correlation_q <= correlation_q;
      stage5_energy <= error_energy;
      stage5_threshold <= flag_threshold;
      stage5_h_i <= stage4_h_i;
      stage5_h_q <= stage4_h_q;
      stage5_var <= stage4_var;
      stage5_notch <= stage4_notch;
      stage5_snr <= stage4_snr;
    end
  end

  // Step the estimate and the variance, compare for an impulse
  // The rounding add is folded into the estimate add, because
  // h + rnd(g, s) = (2 h + 1 + (g >>> (s - 1))) >>> 1 for s >= 1.
  logic [4:0]         step_shift;
  logic signed [19:0] step_i;
  logic signed [19:0] step_q;
  logic signed [19:0] estimate_i;
  logic signed [19:0] estimate_q;
  logic signed [15:0] variance_error;
  logic signed [15:0] variance_step;
  logic [14:0]        variance_next;
  logic               impulse;

  assign step_shift = 5'd5 + 5'(stage5_ce ? cfg_ce_shift : cfg_data_shift);
  assign step_i = 20'(stage5_correlation_i >>> step_shift);
  assign step_q = 20'(stage5_correlation_q >>> step_shift);
  assign estimate_i = (20'($signed({stage5_h_i, 1'b1})) + step_i) >>> 1;
  assign estimate_q = (20'($signed({stage5_h_q, 1'b1})) + step_q) >>> 1;

  assign variance_error = $signed({1'b0, stage5_energy}) - $signed({1'b0, stage5_var});
  assign variance_step = variance_error >>> cfg_var_shift;
  assign variance_next = 15'({1'b0, stage5_var} + variance_step);

  assign impulse = (stage5_var != 15'h7fff) && ({6'b0, stage5_energy, 2'b0} > stage5_threshold);

  logic               clk_stage6;
  logic               stage6_valid;
  logic               stage6_last;
  logic               stage6_update;
  logic               stage6_flag;
  logic [10:0]        stage6_carrier;
  logic signed [15:0] stage6_h_i;
  logic signed [15:0] stage6_h_q;
  logic [14:0]        stage6_var;
  logic               stage6_notch;
  logic [7:0]         stage6_snr;

  clock_gate u_cg_stage6 (
    .clk        (clk),
    .enable     (stage5_valid),
    .test_enable(scan_en),
    .gclk       (clk_stage6)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_last <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_last <= stage5_last;
    end
  end

  // Keep the carrier state where the update bit is clear
  always_ff @(posedge clk_stage6 or negedge rst_n) begin
    if (!rst_n) begin
      stage6_update <= 1'b0;
      stage6_flag <= 1'b0;
      stage6_carrier <= '0;
      stage6_h_i <= '0;
      stage6_h_q <= '0;
      stage6_var <= '0;
      stage6_notch <= 1'b0;
      stage6_snr <= '0;
    end else begin
      stage6_update <= stage5_update;
      stage6_flag <= stage5_update && impulse;
      stage6_carrier <= stage5_carrier;
      stage6_h_i <= stage5_update ? saturate(estimate_i) : stage5_h_i;
      stage6_h_q <= stage5_update ? saturate(estimate_q) : stage5_h_q;
      stage6_var <= stage5_update ? variance_next : stage5_var;
      stage6_notch <= stage5_notch;
      stage6_snr <= stage5_snr;
    end
  end

  // Square the new estimate, take the log of the variance
  // L(0) = L(1) = 0, so the variance needs no clamp to 1.
  logic [31:0] estimate_power;
  logic [8:0]  variance_log;

  assign estimate_power = 32'(stage6_h_i * stage6_h_i) + 32'(stage6_h_q * stage6_h_q);
  assign variance_log = 9'(log2_fixed({17'b0, stage6_var}));

  logic               clk_stage7;
  logic               stage7_valid;
  logic               stage7_last;
  logic               stage7_update;
  logic               stage7_flag;
  logic [10:0]        stage7_carrier;
  logic [31:0]        stage7_power;
  logic [8:0]         stage7_var_log;
  logic signed [15:0] stage7_h_i;
  logic signed [15:0] stage7_h_q;
  logic [14:0]        stage7_var;
  logic               stage7_notch;
  logic [7:0]         stage7_snr;

  clock_gate u_cg_stage7 (
    .clk        (clk),
    .enable     (stage6_valid),
    .test_enable(scan_en),
    .gclk       (clk_stage7)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage7_last <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
      stage7_last <= stage6_last;
    end
  end

  always_ff @(posedge clk_stage7 or negedge rst_n) begin
    if (!rst_n) begin
      stage7_update <= 1'b0;
      stage7_flag <= 1'b0;
      stage7_carrier <= '0;
      stage7_power <= '0;
      stage7_var_log <= '0;
      stage7_h_i <= '0;
      stage7_h_q <= '0;
      stage7_var <= '0;
      stage7_notch <= 1'b0;
      stage7_snr <= '0;
    end else begin
      stage7_update <= stage6_update;
      stage7_flag <= stage6_flag;
      stage7_carrier <= stage6_carrier;
      stage7_power <= estimate_power;
      stage7_var_log <= variance_log;
      stage7_h_i <= stage6_h_i;
      stage7_h_q <= stage6_h_q;
      stage7_var <= stage6_var;
      stage7_notch <= stage6_notch;
      stage7_snr <= stage6_snr;
    end
  end

  // Take the log of the estimate power
  logic               clk_stage8;
  logic               stage8_valid;
  logic               stage8_last;
  logic               stage8_update;
  logic               stage8_flag;
  logic [10:0]        stage8_carrier;
  logic [9:0]         stage8_power_log;
  logic               stage8_power_zero;
  logic [8:0]         stage8_var_log;
  logic signed [15:0] stage8_h_i;
  logic signed [15:0] stage8_h_q;
  logic [14:0]        stage8_var;
  logic               stage8_notch;
  logic [7:0]         stage8_snr;

  clock_gate u_cg_stage8 (
    .clk        (clk),
    .enable     (stage7_valid),
    .test_enable(scan_en),
    .gclk       (clk_stage8)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_valid <= 1'b0;
      stage8_last <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
      stage8_last <= stage7_last;
    end
  end

  always_ff @(posedge clk_stage8 or negedge rst_n) begin
    if (!rst_n) begin
      stage8_update <= 1'b0;
      stage8_flag <= 1'b0;
      stage8_carrier <= '0;
      stage8_power_log <= '0;
      stage8_power_zero <= 1'b0;
      stage8_var_log <= '0;
      stage8_h_i <= '0;
      stage8_h_q <= '0;
      stage8_var <= '0;
      stage8_notch <= 1'b0;
      stage8_snr <= '0;
    end else begin
      stage8_update <= stage7_update;
      stage8_flag <= stage7_flag;
      stage8_carrier <= stage7_carrier;
      stage8_power_log <= log2_fixed(stage7_power);
      stage8_power_zero <= stage7_power == '0;
      stage8_var_log <= stage7_var_log;
      stage8_h_i <= stage7_h_i;
      stage8_h_q <= stage7_h_q;
      stage8_var <= stage7_var;
      stage8_notch <= stage7_notch;
      stage8_snr <= stage7_snr;
    end
  end

  // Scale the SNR, assemble the pending word
  // The 128 removes the variance unit of 16 squared LSBs, and 385 / 1024
  // converts 1/32 octave to 0.25 dB.
  logic signed [11:0] log_ratio;
  logic signed [20:0] snr_scaled;
  logic [7:0]         snr_next;

  assign log_ratio = $signed({2'b0, stage8_power_log}) - $signed({3'b0, stage8_var_log}) - 12'sd128;
  assign snr_scaled = (21'(log_ratio) * 21'sd385 + 21'sd512) >>> 10;

  always_comb begin
    if (!stage8_update) begin
      snr_next = stage8_snr;
    end else if (stage8_power_zero || snr_scaled < 0) begin
      snr_next = 8'd0;
    end else if (snr_scaled > 21'sd255) begin
      snr_next = 8'd255;
    end else begin
      snr_next = snr_scaled[7:0];
    end
  end

  logic               clk_stage9;
  logic               stage9_update;
  logic [7:0]         stage9_snr;
  logic               stage9_notch;
  logic [14:0]        stage9_var;
  logic signed [15:0] stage9_h_i;
  logic signed [15:0] stage9_h_q;

  clock_gate u_cg_stage9 (
    .clk        (clk),
    .enable     (stage8_valid),
    .test_enable(scan_en),
    .gclk       (clk_stage9)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= stage8_valid;
      out_last <= stage8_last;
    end
  end

  always_ff @(posedge clk_stage9 or negedge rst_n) begin
    if (!rst_n) begin
      stage9_update <= 1'b0;
      out_flag <= 1'b0;
      out_carrier <= '0;
      stage9_snr <= '0;
      stage9_notch <= 1'b0;
      stage9_var <= '0;
      stage9_h_i <= '0;
      stage9_h_q <= '0;
    end else begin
      stage9_update <= stage8_update;
      out_flag <= stage8_flag;
      out_carrier <= stage8_carrier;
      stage9_snr <= snr_next;
      stage9_notch <= stage8_notch;
      stage9_var <= stage8_var;
      stage9_h_i <= stage8_h_i;
      stage9_h_q <= stage8_h_q;
    end
  end

  assign out_word = {6'b0, stage9_update, out_flag, stage9_snr, stage9_notch, stage9_var, stage9_h_q, stage9_h_i};

endmodule
