// Update pass control

module update_control #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          sweep_done,

  // Symbols from capture
  input  logic                          symbol_captured,
  input  logic                          captured_buffer,
  input  logic [1:0]                    captured_type,
  input  logic [3:0]                    captured_symbol,
  input  logic [1:0]                    buffer_full,
  input  logic                          capture_req,
  input  logic [1:0]                    capture_macro,
  input  logic [8:0]                    capture_addr,
  input  logic [63:0]                   capture_wdata,
  output logic                          buffer_release,
  output logic                          release_buffer,
  output logic [1:0]                    reading_buffer,
  output logic [1:0]                    pass_bank,

  // Decision and commit progress
  input  logic                          decided,
  input  logic [9:0]                    state_quads,
  input  logic                          decision_pending,

  // Quad reads
  output logic                          read_req,
  output logic                          read_buffer,
  output logic [8:0]                    read_addr,
  input  logic                          read_grant,
  output logic                          refetch_req,
  output logic                          refetch_buffer,
  output logic [8:0]                    refetch_addr,
  input  logic [63:0]                   rx0_rdata,
  input  logic [63:0]                   rx1_rdata,
  input  logic [63:0]                   rx2_rdata,
  input  logic [63:0]                   rx3_rdata,
  input  logic [63:0]                   est0_rdata,
  input  logic [63:0]                   est1_rdata,
  input  logic [63:0]                   var_rdata,
  input  logic [63:0]                   tone_rdata,

  // Remapper
  output logic                          pass_start,
  output logic                          pass_data,
  output logic                          pass_ce,
  output logic [3:0]                    pass_symbol,
  output logic [3:0]                    next_symbol,
  output logic                          next_data,
  output logic [11:0]                   window_carrier,
  output logic [3*LANES-1:0][3:0]       window_loading,
  output logic [3*LANES-1:0]            window_available,
  output logic                          pass_primed,
  input  logic [$clog2(LANES+1)-1:0]    extract_count,
  input  logic                          takeover,
  input  logic                          first_awaited,
  input  logic                          table_written,
  input  logic [8:0]                    table_word,
  input  logic [LANES-1:0]              group_valid,
  input  logic [LANES-1:0]              group_bits,
  input  logic [LANES-1:0][6:0]         group_x_i,
  input  logic [LANES-1:0][6:0]         group_x_q,
  input  logic [10:0]                   group_start,

  // Stage 3 registers
  output logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0]              lane_update,
  output logic [LANES-1:0]              lane_last,
  output logic [LANES-1:0][10:0]        lane_carrier,
  output logic [LANES-1:0][15:0]        lane_y_i,
  output logic [LANES-1:0][15:0]        lane_y_q,
  output logic [LANES-1:0][15:0]        lane_h_i,
  output logic [LANES-1:0][15:0]        lane_h_q,
  output logic [LANES-1:0][14:0]        lane_var,
  output logic [LANES-1:0]              lane_notch,
  output logic [LANES-1:0][7:0]         lane_snr,
  output logic [LANES-1:0][6:0]         lane_x_i,
  output logic [LANES-1:0][6:0]         lane_x_q,

  // Pending writes
  input  logic [LANES-1:0]              lane_out_valid,
  input  logic [LANES-1:0][10:0]        lane_out_carrier,
  input  logic [LANES-1:0][63:0]        lane_out_word,
  output logic [3:0]                    pend_req,
  output logic [3:0][8:0]               pend_addr,
  output logic [3:0][63:0]              pend_wdata
);

  // Hold enough quads that the window reaches three lane groups past a misaligned head at four lanes
  localparam int DEPTH = (LANES == 4) ? 6 : 3;
  localparam int WINDOW = 3 * LANES;
  localparam int KEPT = (LANES == 4) ? 4 : 2;
  localparam int COPIED = (LANES == 4) ? 4 : 1;
  localparam int LANE_BITS = $clog2(LANES);

  typedef struct packed {
    logic [15:0]  loading_other;
    logic [15:0]  loading;
    logic [31:0]  snr;
    logic [63:0]  variance;
    logic [127:0] estimate;
    logic [127:0] received;
  } quad_t;

  // Symbol queue
  logic [1:0]      queue_count;
  logic [1:0]      queue_buffer;
  logic [1:0][1:0] queue_type;
  logic [1:0][3:0] queue_symbol;
  logic            queue_pop;

  assign queue_pop = pass_start | takeover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_buffer <= '0;
      queue_type <= '0;
      queue_symbol <= '0;
    end else begin
      if (queue_pop) begin
        queue_buffer[0] <= queue_buffer[1];
        queue_type[0] <= queue_type[1];
        queue_symbol[0] <= queue_symbol[1];
      end
      if (symbol_captured) begin
        queue_buffer[1'(queue_count - 2'(queue_pop))] <= captured_buffer;
        queue_type[1'(queue_count - 2'(queue_pop))] <= captured_type;
        queue_symbol[1'(queue_count - 2'(queue_pop))] <= captured_symbol;
      end
      queue_count <= queue_count + 2'(symbol_captured) - 2'(queue_pop);
    end
  end

  // Start a pass once the previous symbol is decided and commit holds no older one
  // On a takeover the queued symbol enters the running pass, and the decision that follows is the skipped symbol's.
  logic       pass_active;
  logic       pass_buffer;
  logic [1:0] pass_type;
  logic       takeover_decided;

  assign pass_start = ~pass_active & (queue_count != 2'd0) & sweep_done & ~decision_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_buffer <= 1'b0;
      pass_type <= 2'd0;
      pass_symbol <= 4'd0;
      takeover_decided <= 1'b0;
    end else begin
      takeover_decided <= takeover;
      if (queue_pop) begin
        pass_active <= 1'b1;
        pass_buffer <= queue_buffer[0];
        pass_type <= queue_type[0];
        pass_symbol <= queue_symbol[0];
      end else if (decided && !takeover_decided) begin
        pass_active <= 1'b0;
      end
    end
  end

  assign pass_data = pass_active & ~pass_type[1];

  // Name the data symbol queued behind the pass, for a stream that skips the pass's symbol
  assign next_symbol = queue_symbol[0];
  assign next_data = (queue_count != 2'd0) & ~queue_type[0][1];
  assign pass_ce = pass_active & pass_type[1];
  assign pass_bank[0] = pass_active & (pass_type == 2'd0);
  assign pass_bank[1] = pass_active & (pass_type == 2'd1);

  // Prefetch quads while the queue has room for their data
  logic [9:0]  read_quad;
  logic [1:0]  read_pipe;
  logic [2:0]  fifo_count;
  logic        fifo_pop;
  logic        read_room;
  logic        read_issued;
  logic [2:0]  kept_count;

  assign read_room = (fifo_count + 3'(read_pipe[0]) + 3'(read_pipe[1])) < (3'(DEPTH) + 3'(fifo_pop));
  // Prefetch again from quad 0 after the table window writes a quad that the pass holds before its first beat
  // The loadings of the other bank and the notch bits of the held quads would be stale for a symbol that takes over.
  // The write is taken from a register, and no first beat is offered in the cycle after it.
  logic table_hit;
  logic table_hit_last;
  logic reprime;

  assign table_hit = table_written & (table_word < 9'(DEPTH));
  assign reprime = table_hit_last & first_awaited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_hit_last <= 1'b0;
    end else begin
      table_hit_last <= table_hit;
    end
  end

  // Hold the reads while the skipped symbol's decision waits behind an older one in commit
  // A takeover decides two symbols in one pass, and commit holds one decision beside the one that it exports.
  assign read_req = pass_active & ~read_quad[9] & read_room & (read_quad < state_quads) & ~decision_pending & ~reprime;
  assign read_buffer = pass_buffer;
  assign read_addr = read_quad[8:0];
  assign read_issued = read_req & read_grant;
  assign reading_buffer = {2{pass_active & ~read_quad[9]}} & {pass_buffer, ~pass_buffer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_quad <= '0;
      read_pipe <= '0;
      buffer_release <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      if (pass_start || reprime) begin
        read_quad <= '0;
      end else if (takeover) begin
        read_quad <= 10'(kept_count);
      end else if (read_issued) begin
        read_quad <= read_quad + 10'd1;
      end
      read_pipe <= (takeover || reprime) ? 2'b00 : {read_pipe[0], read_issued};
      buffer_release <= takeover | (read_issued & (read_quad == 10'd511));
      release_buffer <= pass_buffer;
    end
  end

  // Assemble the arriving quad
  quad_t incoming;

  always_comb begin
    incoming.received = pass_buffer ? {rx3_rdata, rx2_rdata} : {rx1_rdata, rx0_rdata};
    incoming.estimate = {est1_rdata, est0_rdata};
    incoming.variance = var_rdata;
    for (int position = 0; position < 4; position++) begin
      incoming.snr[8*position +: 8] = tone_rdata[16*position +: 8];
      incoming.loading[4*position +: 4] = pass_type[0] ? tone_rdata[16*position + 12 +: 4]
                                                       : tone_rdata[16*position + 8 +: 4];
      incoming.loading_other[4*position +: 4] = pass_type[0] ? tone_rdata[16*position + 8 +: 4]
                                                             : tone_rdata[16*position + 12 +: 4];
    end
  end

  // Keep the first quads of the latest captured symbol
  // A takeover needs them in its first cycles, sooner than the receive buffer can be read again. The symbol
  // queued behind a pass is always the latest one captured, since capture waits for a free buffer.
  logic [COPIED-1:0][1:0][63:0] first_received;

  for (genvar quad = 0; quad < COPIED; quad++) begin : g_first_quad
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic first_load;
      logic clk_first;

      assign first_load = capture_req & (capture_addr == 9'(quad)) & (capture_macro[0] == 1'(half));

      clock_gate u_cg_first (
        .clk        (clk),
        .enable     (first_load),
        .test_enable(scan_en),
        .gclk       (clk_first)
      );

      logic [63:0] kept_half;

      always_ff @(posedge clk_first or negedge rst_n) begin
        if (!rst_n) begin
          kept_half <= '0;
        end else begin
          kept_half <= capture_wdata;
        end
      end

      assign first_received[quad][half] = kept_half;
    end
  end

  // Read the received carriers of the kept quads beyond the copy again, from the new buffer
  // At two lanes the copied quad covers the two cycles that this read takes, and the receive macros of the new
  // buffer are idle in the cycle of the takeover.
  logic [1:0] refetch_pipe;
  logic       refetch_write;

  assign refetch_req = takeover & (KEPT > COPIED);
  assign refetch_buffer = queue_buffer[0];
  assign refetch_addr = 9'(COPIED);
  assign refetch_write = refetch_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refetch_pipe <= '0;
    end else begin
      refetch_pipe <= {refetch_pipe[0], refetch_req};
    end
  end

  // Shift queue of quads, head first
  // On a takeover the first quads keep their state words and take the queued symbol's received carriers and
  // loadings, later quads are dropped, and the reads go on from the first dropped quad in the new buffer.
  quad_t             fifo [DEPTH];
  logic              fifo_push;
  logic [2:0]        push_slot;
  logic [DEPTH-1:0]  entry_load;
  logic [DEPTH-1:0]  clk_entry;
  logic              bank_changes;
  logic [2:0]        refetch_slot;

  assign fifo_push = read_pipe[1];
  assign push_slot = fifo_count - 3'(fifo_pop);
  assign kept_count = ((fifo_count + 3'(fifo_push)) < 3'(KEPT)) ? (fifo_count + 3'(fifo_push)) : 3'(KEPT);
  assign bank_changes = queue_type[0][0] != pass_type[0];
  assign refetch_slot = 3'(COPIED) - 3'(fifo_pop);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    quad_t       state;
    logic [127:0] received;
    logic [31:0]  loadings;
    logic         push_here;
    logic         shift_here;
    logic         refetch_here;
    logic         copy_here;
    logic         swap_here;
    logic         received_load;
    logic         loadings_load;
    logic         clk_received;
    logic         clk_loadings;

    assign push_here = fifo_push & (push_slot == 3'(entry));
    assign shift_here = fifo_pop & (3'(entry + 1) < fifo_count);
    assign refetch_here = refetch_write & (refetch_slot == 3'(entry)) & (entry <= COPIED);
    assign copy_here = takeover & (entry < COPIED);
    assign swap_here = takeover & bank_changes & (entry < KEPT);

    // Load the state words of a quad, or move them up
    assign entry_load[entry] = push_here | shift_here;

    clock_gate u_cg_entry (
      .clk        (clk),
      .enable     (entry_load[entry]),
      .test_enable(scan_en),
      .gclk       (clk_entry[entry])
    );

    always_ff @(posedge clk_entry[entry] or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
      end else if (push_here) begin
        state <= incoming;
      end else begin
        state <= fifo[(entry + 1) % DEPTH];
      end
    end

    // Load the received words, from the copy or the new buffer after a takeover
    // A kept quad is never pushed or moved in the cycle of a takeover. A kept quad beyond the copy takes any
    // value then, since the read of the new buffer replaces it before the lanes use it.
    assign received_load = push_here | shift_here | refetch_here | copy_here;

    clock_gate u_cg_received (
      .clk        (clk),
      .enable     (received_load),
      .test_enable(scan_en),
      .gclk       (clk_received)
    );

    always_ff @(posedge clk_received or negedge rst_n) begin
      if (!rst_n) begin
        received <= '0;
      end else if (copy_here) begin
        received <= first_received[entry % COPIED];
      end else if (shift_here && !refetch_here) begin
        received <= fifo[(entry + 1) % DEPTH].received;
      end else begin
        received <= incoming.received;
      end
    end

    // Load the loadings of both banks, swapped when a takeover changes the bank
    assign loadings_load = push_here | shift_here | swap_here;

    clock_gate u_cg_loadings (
      .clk        (clk),
      .enable     (loadings_load),
      .test_enable(scan_en),
      .gclk       (clk_loadings)
    );

    always_ff @(posedge clk_loadings or negedge rst_n) begin
      if (!rst_n) begin
        loadings <= '0;
      end else if (swap_here) begin
        loadings <= {loadings[15:0], loadings[31:16]};
      end else if (push_here) begin
        loadings <= {incoming.loading_other, incoming.loading};
      end else begin
        loadings <= {fifo[(entry + 1) % DEPTH].loading_other, fifo[(entry + 1) % DEPTH].loading};
      end
    end

    always_comb begin
      fifo[entry] = state;
      fifo[entry].received = received;
      fifo[entry].loading = loadings[15:0];
      fifo[entry].loading_other = loadings[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else if (reprime) begin
      fifo_count <= '0;
    end else if (takeover) begin
      fifo_count <= kept_count;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // Show the remapper the loadings ahead of the extraction point
  // The slots past the take also see the quad being pushed, straight from the read data, so that the look-ahead for
  // the next beat reaches three lane groups while the queue is this short. The take itself reads the queue alone.
  // In the cycle of a takeover the window already shows the queued symbol's bank, and the quad being pushed is
  // dropped.
  logic [3:0]             extract_offset;
  logic [DEPTH-1:0][15:0] entry_loading;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_loading[entry] = (takeover & bank_changes) ? fifo[entry].loading_other : fifo[entry].loading;
    end
    for (int slot = 0; slot < WINDOW; slot++) begin
      logic [4:0] place;
      logic       arriving;
      place = 5'(extract_offset) + 5'(slot);
      arriving = (slot >= LANES) & fifo_push & ~takeover & (3'(place[4:2]) == fifo_count);
      window_loading[slot] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (place[4:2] == 3'(entry)) begin
          window_loading[slot] = entry_loading[entry][4*place[1:0] +: 4];
        end
      end
      if (arriving) begin
        window_loading[slot] = incoming.loading[4*place[1:0] +: 4];
      end
      window_available[slot] = (3'(place[4:2]) < fifo_count) | arriving;
    end
  end

  // Offer a stream's first beat once the pass holds the quads that a takeover keeps
  assign pass_primed = (fifo_count >= 3'(KEPT)) & ~table_hit & ~reprime;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_carrier <= '0;
      extract_offset <= '0;
    end else if (pass_start) begin
      window_carrier <= '0;
      extract_offset <= '0;
    end else begin
      window_carrier <= window_carrier + 12'(extract_count);
      extract_offset <= extract_offset + 4'(extract_count) - (fifo_pop ? 4'd4 : 4'd0);
    end
  end

  // Find each lane's carrier in the two head quads
  logic [LANES-1:0][LANE_BITS-1:0] lane_offset;
  logic [LANES-1:0][2:0]           lane_slot;
  quad_t                           lane_quad [LANES];

  always_comb begin
    fifo_pop = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset[lane] = LANE_BITS'(lane - int'(group_start[LANE_BITS-1:0]));
      lane_slot[lane] = 3'(group_start[1:0]) + 3'(lane_offset[lane]);
      lane_quad[lane] = lane_slot[lane][2] ? fifo[1 % DEPTH] : fifo[0];
      fifo_pop = fifo_pop | (group_valid[lane] & (lane_slot[lane] == 3'd3));
    end
  end

  // Load the lane inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= group_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage3
    logic        clk_stage3;
    logic [1:0]  position;
    logic        update;
    logic        last;
    logic [10:0] carrier;
    logic [15:0] y_i;
    logic [15:0] y_q;
    logic [15:0] h_i;
    logic [15:0] h_q;
    logic [14:0] variance;
    logic        notch;
    logic [7:0]  snr;
    logic [6:0]  x_i;
    logic [6:0]  x_q;

    assign position = lane_slot[lane][1:0];

    clock_gate u_cg_stage3 (
      .clk        (clk),
      .enable     (group_valid[lane]),
      .test_enable(scan_en),
      .gclk       (clk_stage3)
    );

    always_ff @(posedge clk_stage3 or negedge rst_n) begin
      if (!rst_n) begin
        update   <= 1'b0;
        last     <= 1'b0;
        carrier  <= '0;
        y_i      <= '0;
        y_q      <= '0;
        h_i      <= '0;
        h_q      <= '0;
        variance <= '0;
        notch    <= 1'b0;
        snr      <= '0;
        x_i      <= '0;
        x_q      <= '0;
      end else begin
        update   <= group_bits[lane] & ~lane_quad[lane].variance[16*position + 15];
        last     <= (group_start + 11'(lane_offset[lane])) == 11'd2047;
        carrier  <= group_start + 11'(lane_offset[lane]);
        y_i      <= lane_quad[lane].received[32*position +: 16];
        y_q      <= lane_quad[lane].received[32*position + 16 +: 16];
        h_i      <= lane_quad[lane].estimate[32*position +: 16];
        h_q      <= lane_quad[lane].estimate[32*position + 16 +: 16];
        variance <= lane_quad[lane].variance[16*position +: 15];
        notch    <= lane_quad[lane].variance[16*position + 15];
        snr      <= lane_quad[lane].snr[8*position +: 8];
        x_i      <= group_x_i[lane];
        x_q      <= group_x_q[lane];
      end
    end

    assign lane_update[lane]  = update;
    assign lane_last[lane]    = last;
    assign lane_carrier[lane] = carrier;
    assign lane_y_i[lane]     = y_i;
    assign lane_y_q[lane]     = y_q;
    assign lane_h_i[lane]     = h_i;
    assign lane_h_q[lane]     = h_q;
    assign lane_var[lane]     = variance;
    assign lane_notch[lane]   = notch;
    assign lane_snr[lane]     = snr;
    assign lane_x_i[lane]     = x_i;
    assign lane_x_q[lane]     = x_q;
  end

  // Route each lane's result to the pending macro of its carrier
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      pend_req[macro]   = lane_out_valid[macro % LANES] & (lane_out_carrier[macro % LANES][1:0] == 2'(macro));
      pend_addr[macro]  = lane_out_carrier[macro % LANES][10:2];
      pend_wdata[macro] = lane_out_word[macro % LANES];
    end
  end

  // Check the ordering rules and the queue
  rule1_state_written: assert property (@(posedge clk) disable iff (!rst_n)
    !read_issued || (read_quad < state_quads));
  rule4_buffer_complete: assert property (@(posedge clk) disable iff (!rst_n)
    !read_issued || buffer_full[pass_buffer]);
  read_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    !read_issued || ((fifo_count + 3'(read_pipe[0]) + 3'(read_pipe[1]) - 3'(fifo_pop)) < 3'(DEPTH)));
  quad_present: assert property (@(posedge clk) disable iff (!rst_n)
    !(|group_valid) || (fifo_count != 3'd0));
  queue_not_full: assert property (@(posedge clk) disable iff (!rst_n)
    !symbol_captured || ((queue_count != 2'd2) || pass_start));
  symbol_type_known: assert property (@(posedge clk) disable iff (!rst_n)
    !symbol_captured || (captured_type != 2'd3));
  refetch_in_place: assert property (@(posedge clk) disable iff (!rst_n)
    !refetch_write || (!fifo_push && (window_carrier <= 12'(4 * COPIED))));
  kept_quads_still: assert property (@(posedge clk) disable iff (!rst_n)
    !takeover || !(fifo_push && (push_slot < 3'(KEPT))));
  reprime_before_any_carrier: assert property (@(posedge clk) disable iff (!rst_n)
    !reprime || (pass_data && (window_carrier == 12'd0) && !takeover && !fifo_pop));
  takeover_before_any_carrier: assert property (@(posedge clk) disable iff (!rst_n)
    !takeover || (pass_data && next_data && !pass_start && (window_carrier == 12'd0) && (extract_offset == 4'd0)
                  && !fifo_pop && (fifo_count >= 3'(KEPT))));
  pass_drained: assert property (@(posedge clk) disable iff (!rst_n)
    !(pass_active && decided && !takeover_decided) || ((read_quad == 10'd512) && (fifo_count == 3'd0) && (window_carrier == 12'd2048)));

  // Keep the lane groups of the last seven cycles, cleared by rst_n as the lanes are
  // $past keeps its history through a reset, and a pulse shorter than seven cycles would show groups that the
  // reset has already taken out of the lanes.
  logic [6:0][LANES-1:0] group_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_history <= '0;
    end else begin
      group_history <= {group_history[5:0], group_valid};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check_lane
    pending_write_timing: assert property (@(posedge clk) disable iff (!rst_n)
      lane_out_valid[lane] == group_history[6][lane]);
  end

endmodule
