// Commit and export

module commit_export (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Decision
  input  logic        decided,
  input  logic        masked,

  // Pending reads
  output logic [3:0]  pend_req,
  output logic [8:0]  pend_addr,
  input  logic [3:0]  pend_grant,
  input  logic [63:0] pend0_rdata,
  input  logic [63:0] pend1_rdata,
  input  logic [63:0] pend2_rdata,
  input  logic [63:0] pend3_rdata,

  // State writes and masked reads
  output logic        state_req,
  output logic        state_write,
  output logic [8:0]  state_addr,
  output logic [63:0] est0_wdata,
  output logic [63:0] est1_wdata,
  output logic [63:0] var_wdata,
  output logic [63:0] var_wmask,
  output logic [63:0] tone_wdata,
  output logic [63:0] tone_wmask,
  input  logic        state_grant,
  input  logic [63:0] est0_rdata,
  input  logic [63:0] est1_rdata,
  input  logic [63:0] var_rdata,
  input  logic [63:0] tone_rdata,

  // Progress for the next update
  output logic [9:0]  state_quads,
  output logic        decision_pending,

  // Equalizer stream
  output logic        eq_valid,
  input  logic        eq_ready,
  output logic [95:0] eq_data,
  output logic        eq_first,

  // Tone-map stream
  output logic        tm_valid,
  input  logic        tm_ready,
  output logic [15:0] tm_snr,
  output logic        tm_first
);

  logic       current_valid;
  logic       current_masked;
  logic       pending_valid;
  logic       pending_masked;
  logic       current_start;
  logic       current_finish;

  logic [9:0] read_quad;
  logic [9:0] push_quad;
  logic [3:0] read_done;
  logic       quad_open;
  logic       reading;
  logic [3:0] pend_granted;
  logic       read_complete;
  logic       flight1;
  logic       flight2;
  logic       data_held;
  logic       data_valid;
  logic [2:0] eq_count;
  logic [2:0] tm_count;
  logic       room_now;
  logic       room_next;
  logic       push;
  logic       unsafe;
  logic       drop;
  logic       eq_ready_last;
  logic       tm_ready_last;
  logic [3:0] eq_count_next;
  logic [3:0] eq_count_arrival;
  logic [3:0] tm_count_next;
  logic [3:0] tm_count_arrival;
  logic       masked_room;

  // Keep one decision in commit and one waiting
  assign current_start = ~current_valid & (pending_valid | decided);
  assign current_finish = push & (push_quad == 10'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_masked <= 1'b0;
      pending_valid <= 1'b0;
      pending_masked <= 1'b0;
    end else if (!current_valid) begin
      if (pending_valid) begin
        current_valid <= 1'b1;
        current_masked <= pending_masked;
        pending_valid <= decided;
        pending_masked <= masked;
      end else if (decided) begin
        current_valid <= 1'b1;
        current_masked <= masked;
      end
    end else begin
      if (current_finish) begin
        current_valid <= 1'b0;
      end
      if (decided) begin
        pending_valid <= 1'b1;
        pending_masked <= masked;
      end
    end
  end

  assign state_quads = (current_valid & ~current_masked) ? push_quad : 10'd512;
  assign decision_pending = pending_valid;

  // Push a quad once its data sit in the read registers and both streams have room
  assign data_valid = flight2 | data_held;
  assign room_now = (eq_count <= 3'd2) & (tm_count <= 3'd2);
  assign push = data_valid & room_now;
  assign room_next = push ? ((eq_count == 3'd0) & (tm_count == 3'd0)) : room_now;

  // Pending read registers are safe to overwrite only once their quad leaves by the next cycle
  assign unsafe = (data_valid & ~push) | (flight1 & ~room_next);

  // Drop a masked quad that finds no room, and the younger one behind it
  // The state macros' read registers are shared with the update and the window, so masked data never wait in them.
  assign drop = current_masked & flight2 & ~room_now;

  // Predict each stream's count when a masked read issued now lands
  // A sink that was ready last cycle is taken to stay ready. A wrong guess costs a dropped quad and a second read.
  assign eq_count_next = 4'(eq_count) + (push ? 4'd2 : 4'd0) - 4'(eq_ready_last & (eq_count != 3'd0));
  assign eq_count_arrival = eq_count_next + (flight1 ? 4'd2 : 4'd0) - 4'(eq_ready_last & (eq_count_next != 4'd0));
  assign tm_count_next = 4'(tm_count) + (push ? 4'd2 : 4'd0) - 4'(tm_ready_last & (tm_count != 3'd0));
  assign tm_count_arrival = tm_count_next + (flight1 ? 4'd2 : 4'd0) - 4'(tm_ready_last & (tm_count_next != 4'd0));
  assign masked_room = (eq_count_arrival <= 4'd2) & (tm_count_arrival <= 4'd2) & ~drop;

  // Read the pending words macro by macro, or the state words all at once
  assign reading = current_valid & ~read_quad[9] & (current_masked ? masked_room : (quad_open | ~unsafe));

  assign pend_req = {4{reading & ~current_masked}} & ~read_done;
  assign pend_addr = read_quad[8:0];
  assign pend_granted = pend_req & pend_grant;

  assign state_req = current_masked ? reading : push;
  assign state_write = ~current_masked;
  assign state_addr = current_masked ? read_quad[8:0] : push_quad[8:0];

  assign read_complete = current_masked ? (reading & state_grant)
                                        : (reading & (&(read_done | pend_granted)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_quad <= 10'd512;
      push_quad <= 10'd512;
      read_done <= '0;
      quad_open <= 1'b0;
      flight1 <= 1'b0;
      flight2 <= 1'b0;
      data_held <= 1'b0;
      eq_ready_last <= 1'b0;
      tm_ready_last <= 1'b0;
    end else begin
      if (current_start) begin
        read_quad <= '0;
        push_quad <= '0;
        read_done <= '0;
        quad_open <= 1'b0;
      end else begin
        if (drop) begin
          read_quad <= push_quad;
        end else if (read_complete) begin
          read_quad <= read_quad + 10'd1;
          read_done <= '0;
          quad_open <= 1'b0;
        end else begin
          read_done <= read_done | pend_granted;
          quad_open <= quad_open | (|pend_granted);
        end
        if (push) begin
          push_quad <= push_quad + 10'd1;
        end
      end
      flight1 <= read_complete;
      flight2 <= flight1 & ~drop;
      data_held <= data_valid & ~push & ~current_masked;
      eq_ready_last <= eq_ready;
      tm_ready_last <= tm_ready;
    end
  end

  // Write the accepted quad into the state
  assign est0_wdata = {pend1_rdata[31:0], pend0_rdata[31:0]};
  assign est1_wdata = {pend3_rdata[31:0], pend2_rdata[31:0]};
  assign var_wdata  = {pend3_rdata[47:32], pend2_rdata[47:32], pend1_rdata[47:32], pend0_rdata[47:32]};
  assign var_wmask  = {4{16'h7fff}};
  assign tone_wdata = {8'h00, pend3_rdata[55:48], 8'h00, pend2_rdata[55:48],
                       8'h00, pend1_rdata[55:48], 8'h00, pend0_rdata[55:48]};
  assign tone_wmask = {4{16'h00ff}};

  // Form the export beats
  logic [95:0] eq_low;
  logic [95:0] eq_high;
  logic [15:0] tm_low;
  logic [15:0] tm_high;

  always_comb begin
    if (current_masked) begin
      eq_low  = {var_rdata[31:16], est0_rdata[63:32], var_rdata[15:0], est0_rdata[31:0]};
      eq_high = {var_rdata[63:48], est1_rdata[63:32], var_rdata[47:32], est1_rdata[31:0]};
      tm_low  = {tone_rdata[23:16], tone_rdata[7:0]};
      tm_high = {tone_rdata[55:48], tone_rdata[39:32]};
    end else begin
      eq_low  = {pend1_rdata[47:0], pend0_rdata[47:0]};
      eq_high = {pend3_rdata[47:0], pend2_rdata[47:0]};
      tm_low  = {pend1_rdata[55:48], pend0_rdata[55:48]};
      tm_high = {pend3_rdata[55:48], pend2_rdata[55:48]};
    end
  end

  export_buffer #(
    .WIDTH(96)
  ) u_eq_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_low  (eq_low),
    .push_high (eq_high),
    .push_first(push_quad == 10'd0),
    .count     (eq_count),
    .out_valid (eq_valid),
    .out_ready (eq_ready),
    .out_data  (eq_data),
    .out_first (eq_first)
  );

  export_buffer #(
    .WIDTH(16)
  ) u_tm_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_low  (tm_low),
    .push_high (tm_high),
    .push_first(push_quad == 10'd0),
    .count     (tm_count),
    .out_valid (tm_valid),
    .out_ready (tm_ready),
    .out_data  (tm_snr),
    .out_first (tm_first)
  );

  // Check the decision order and the use of the read registers
  rule3_decided_first: assert property (@(posedge clk) disable iff (!rst_n)
    !((|pend_req) || state_req || push) || current_valid);
  read_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    !((|pend_granted) && !quad_open) || !unsafe);
  masked_read_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(current_masked && reading && state_grant) || ((eq_count_arrival <= 4'd2) && (tm_count_arrival <= 4'd2)));
  one_quad_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    !(flight2 && data_held));
  masked_data_never_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(current_masked && data_held));
  masked_push_fresh: assert property (@(posedge clk) disable iff (!rst_n)
    !(current_masked && push) || ($past(state_req && state_grant, 2) && ($past(state_addr, 2) == push_quad[8:0])));
  masked_reads_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    !(current_valid && current_masked) || ((read_quad - push_quad) <= 10'd2));
  drop_reads_again: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(drop) || ((read_quad == $past(push_quad)) && !flight1 && !flight2));
  state_write_granted: assert property (@(posedge clk) disable iff (!rst_n)
    !(state_req && state_write) || state_grant);
  decision_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    !decided || (!(pending_valid && current_valid)));

endmodule
