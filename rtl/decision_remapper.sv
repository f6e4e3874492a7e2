// Decision remapper

module decision_remapper #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Decisions
  input  logic                          dec_valid,
  output logic                          dec_ready,
  input  logic [63:0]                   dec_bits,
  input  logic                          dec_last,
  input  logic [3:0]                    dec_symbol,

  // Pass and carrier window from update control
  input  logic                          pass_start,
  input  logic                          pass_data,
  input  logic                          pass_ce,
  input  logic [3:0]                    pass_symbol,
  input  logic [3:0]                    next_symbol,
  input  logic                          next_data,
  input  logic [11:0]                   window_carrier,
  input  logic [3*LANES-1:0][3:0]       window_loading,
  input  logic [3*LANES-1:0]            window_available,
  input  logic                          pass_primed,
  output logic                          first_awaited,
  output logic [$clog2(LANES+1)-1:0]    extract_count,

  // Stage 2 register
  output logic [LANES-1:0]              group_valid,
  output logic [LANES-1:0]              group_bits,
  output logic [LANES-1:0][6:0]         group_x_i,
  output logic [LANES-1:0][6:0]         group_x_q,
  output logic [10:0]                   group_start,
  output logic                          length_error,
  output logic                          stream_dropped,
  output logic                          takeover
);

  localparam int WINDOW = 3 * LANES;
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int FIELD_BITS = 12 * LANES;
  localparam int CARRY_BITS = 12 * LANES - 1;
  localparam int HELD_BITS = 64 + CARRY_BITS;
  localparam int NEED_BITS = $clog2(15 * WINDOW + 1);
  localparam int LOADED_BITS = $clog2(HELD_BITS + 65);
  localparam bit LOOK_PAST_LOAD = 24 * LANES > 64;

  // Point of one axis from its Gray-coded bits
  function automatic logic [6:0] axis_point(input logic [5:0] value, input logic [2:0] width);
    logic [5:0] index;
    logic [6:0] odd;
    index[5] = value[5];
    for (int position = 4; position >= 0; position--) begin
      index[position] = index[position + 1] ^ value[position];
    end
    odd = {index, 1'b1} << (3'd6 - width);
    return {~odd[6], odd[5:0]};
  endfunction

  logic              beat_load;
  logic              clk_beat;
  logic [63:0]       beat_bits;
  logic [CARRY_BITS-1:0] carry_bits;
  logic [3:0]        beat_symbol;
  logic              beat_first;
  logic              stream_start;
  logic              number_differs;
  logic              follows_next;
  logic              stale;
  logic [6:0]        read_position;
  logic [6:0]        position_after;
  logic              beat_seen;
  logic              beat_last;
  logic              short_seen;
  logic              dropping;
  logic              dropping_next;
  logic              pass_done;

  logic              uses_bits;
  logic              extract_enable;
  logic [6:0]        bits_available;
  logic [FIELD_BITS-1:0] field_window;
  logic [WINDOW-1:0][NEED_BITS-1:0] need;
  logic [WINDOW-1:0] is_final;
  logic [LANES-1:0]  exists;
  logic [WINDOW-1:0] complete;
  logic [WINDOW-1:0] ready;
  logic [WINDOW-1:0] run;
  logic [WINDOW-1:0] first_gap;
  logic [WINDOW-1:0] gap_on_bits;
  logic [WINDOW-1:0] complete_loaded;
  logic [WINDOW-1:0] run_loaded;
  logic [WINDOW-1:0] gap_loaded;
  logic [WINDOW-1:0] due_loaded;
  logic [LANES-1:0]  take;
  logic [6:0]        consumed;
  logic              last_taken;
  logic              done_now;
  logic              beat_due;
  logic              beat_due_loaded;
  logic              short_now;
  logic              long_now;
  logic              pass_held;
  logic              ready_next;

  logic [2*LANES-1:0]     reference_bits;
  logic [LANES-1:0][11:0] field;
  logic [LANES-1:0][6:0]  point_i;
  logic [LANES-1:0][6:0]  point_q;
  logic [LANES-1:0]       carries_bits;
  logic                   clk_group;

  // Decide what the window can give this cycle
  // Each running sum of loadings is its own adder tree, which keeps the window shallow.
  assign uses_bits = pass_data & ~short_seen;
  assign extract_enable = ((pass_data & beat_seen & ~dropping & ~stale) | pass_ce) & ~pass_done;
  assign bits_available = 7'(HELD_BITS) - read_position;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      need[slot] = '0;
      for (int carrier = 0; carrier <= slot; carrier++) begin
        need[slot] = need[slot] + NEED_BITS'(window_loading[carrier]);
      end
      if (!uses_bits) begin
        need[slot] = '0;
      end
      is_final[slot] = (window_carrier + 12'(slot)) == 12'd2047;
      complete[slot] = (need[slot] <= NEED_BITS'(bits_available)) & (~is_final[slot] | beat_seen | ~uses_bits);
      ready[slot] = window_available[slot] & complete[slot];
      if (slot == 0) begin
        run[slot] = ready[slot];
        first_gap[slot] = ~ready[slot];
      end else begin
        run[slot] = run[slot - 1] & ready[slot];
        first_gap[slot] = run[slot - 1] & ~ready[slot];
      end
      gap_on_bits[slot] = first_gap[slot] & window_available[slot] & ~complete[slot];
    end
  end

  // Decide the same past the beat being loaded
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      complete_loaded[slot] = LOADED_BITS'(need[slot]) <= LOADED_BITS'(bits_available) + LOADED_BITS'(64);
      if (slot == 0) begin
        run_loaded[slot] = window_available[slot] & complete_loaded[slot];
        gap_loaded[slot] = window_available[slot] & ~complete_loaded[slot];
      end else begin
        run_loaded[slot] = run_loaded[slot - 1] & window_available[slot] & complete_loaded[slot];
        gap_loaded[slot] = run_loaded[slot - 1] & window_available[slot] & ~complete_loaded[slot];
      end
      due_loaded[slot] = gap_loaded[slot] & (slot < int'(extract_count) + 2 * LANES);
    end
  end

  // Take the leading carriers that have their bits and their data
  always_comb begin
    take = '0;
    extract_count = '0;
    consumed = '0;
    last_taken = 1'b0;
    for (int slot = 0; slot < LANES; slot++) begin
      take[slot] = extract_enable & run[slot];
      if (take[slot]) begin
        extract_count = COUNT_BITS'(slot + 1);
        consumed = 7'(need[slot]);
      end
      last_taken = last_taken | (take[slot] & is_final[slot]);
      exists[slot] = (window_carrier + 12'(slot)) <= 12'd2047;
    end
  end

  assign position_after = read_position + consumed;

  // Classify the end of the beat
  // A beat is done when the first carrier left over waits for bits. The same test over three lane groups tells
  // whether the group after next needs the next beat, which must then be offered now so that it arrives just in time
  // with dec_ready straight from a flop. In a cycle that loads a beat the test also counts that beat's bits, which
  // matters only at four lanes, where two groups can take more than a beat. Those two groups start after the carriers
  // taken in this cycle, which are fewer than LANES when the loaded beat is late or the pass is held.
  assign done_now = extract_enable & |gap_on_bits[LANES:0];
  assign beat_due = extract_enable & |gap_on_bits;
  assign beat_due_loaded = LOOK_PAST_LOAD & extract_enable & |due_loaded;
  assign short_now = done_now & uses_bits & beat_last;
  assign long_now = last_taken & uses_bits & ~beat_last;
  assign pass_held = extract_enable & |(first_gap[LANES-1:0] & ~window_available[LANES-1:0] & exists[LANES-1:0]);

  // Load a beat behind the one that finishes
  assign beat_load = dec_valid & dec_ready & ~dropping;

  clock_gate u_cg_beat (
    .clk        (clk),
    .enable     (beat_load),
    .test_enable(scan_en),
    .gclk       (clk_beat)
  );

  always_ff @(posedge clk_beat or negedge rst_n) begin
    if (!rst_n) begin
      beat_bits   <= '0;
      carry_bits  <= '0;
      beat_symbol <= '0;
    end else begin
      beat_bits   <= dec_bits;
      carry_bits  <= beat_bits[63 -: CARRY_BITS];
      beat_symbol <= dec_symbol;
    end
  end

  // Find the first beat of each stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_start <= 1'b1;
      beat_first <= 1'b0;
    end else begin
      if (dec_valid && dec_ready) begin
        stream_start <= dec_last;
      end
      beat_first <= beat_load & stream_start;
    end
  end

  // Judge the stream by its number in the cycle after its first beat
  // The number is compared from registers, so that dec_symbol goes straight from its pin to a flop. A stale beat
  // takes no carrier in that cycle and is undone by returning to the state of a fresh pass.
  assign number_differs = beat_first & (beat_symbol != pass_symbol);
  assign follows_next = next_data & (beat_symbol == next_symbol);
  assign stale = number_differs & ~follows_next;

  // Hand the pass to the queued data symbol when the stream is its own
  // Update control switches the pass and its window in this cycle, so the beat's carriers are taken at once.
  assign takeover = number_differs & follows_next;

  // Track the bit position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= 7'(HELD_BITS);
      beat_seen <= 1'b0;
      beat_last <= 1'b0;
    end else if (pass_start) begin
      read_position <= 7'(HELD_BITS);
      beat_seen <= 1'b0;
      beat_last <= 1'b0;
    end else if (beat_load) begin
      read_position <= position_after - 7'd64;
      beat_seen <= 1'b1;
      beat_last <= dec_last;
    end else if (stale) begin
      read_position <= 7'(HELD_BITS);
      beat_seen <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      read_position <= position_after;
    end
  end

  // Take no more bits after a short stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_seen <= 1'b0;
    end else if (pass_start) begin
      short_seen <= 1'b0;
    end else if (short_now) begin
      short_seen <= 1'b1;
    end
  end

  // Apply the length rules
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      length_error <= 1'b0;
    end else if (pass_start) begin
      pass_done <= 1'b0;
      length_error <= 1'b0;
    end else begin
      if (last_taken) begin
        pass_done <= 1'b1;
      end
      if (short_now || long_now) begin
        length_error <= 1'b1;
      end
    end
  end

  // Drop beats after beat B, or after a stale first beat, up to the one with dec_last
  assign dropping_next = (dropping & ~(dec_valid & dec_ready & dec_last)) | long_now | (stale & ~beat_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      stream_dropped <= 1'b0;
    end else begin
      dropping <= dropping_next;
      stream_dropped <= stale;
    end
  end

  // Show update control that the pass waits for a stream's first beat
  assign first_awaited = pass_data & ~beat_seen;

  // Offer the next beat when the group after next needs it, and a stream's first beat once the pass is primed
  // A first beat is never followed at once, since its number is judged in the next cycle.
  assign ready_next = dropping_next
                    | (pass_data & ~pass_start & ~pass_done & ~last_taken & ~dropping & ~short_seen
                       & (beat_load ? (beat_due_loaded & ~stream_start & ~dec_last)
                                    : (beat_seen ? (beat_due & ~beat_last) : pass_primed)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= ready_next;
    end
  end

  // Cut the fields and map them to points
  assign field_window = FIELD_BITS'({beat_bits, carry_bits} >> read_position);

  reference_sequence #(
    .LANES(LANES)
  ) u_reference (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(pass_start),
    .advance(pass_ce & take[0]),
    .bits   (reference_bits)
  );

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic [11:0] mask;
      logic [2:0]  width_i;
      logic [2:0]  width_q;
      logic [3:0]  loading;
      loading = window_loading[slot];
      mask = 12'((13'd1 << loading) - 13'd1);
      if (slot == 0) begin
        field[slot] = field_window[11:0] & mask;
      end else begin
        field[slot] = 12'(field_window >> need[slot - 1]) & mask;
      end
      width_i = 3'((loading + 4'd1) >> 1);
      width_q = 3'(loading >> 1);
      if (pass_ce) begin
        point_i[slot] = reference_bits[2 * slot] ? -7'sd45 : 7'sd45;
        point_q[slot] = reference_bits[2 * slot + 1] ? -7'sd45 : 7'sd45;
      end else begin
        point_i[slot] = axis_point(6'(field[slot]) & 6'((7'd1 << width_i) - 7'd1), width_i);
        point_q[slot] = axis_point(6'(field[slot] >> width_i), width_q);
      end
      carries_bits[slot] = pass_ce | (uses_bits & (loading != 4'd0));
    end
  end

  // Register the group, lane by carrier index
  logic [LANES-1:0][LANE_BITS-1:0] lane_source;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = LANE_BITS'(lane) - window_carrier[LANE_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_valid[lane] <= take[lane_source[lane]];
      end
    end
  end

  clock_gate u_cg_group (
    .clk        (clk),
    .enable     (take[0]),
    .test_enable(scan_en),
    .gclk       (clk_group)
  );

  always_ff @(posedge clk_group or negedge rst_n) begin
    if (!rst_n) begin
      group_bits  <= '0;
      group_x_i   <= '0;
      group_x_q   <= '0;
      group_start <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_bits[lane] <= carries_bits[lane_source[lane]];
        group_x_i[lane]  <= point_i[lane_source[lane]];
        group_x_q[lane]  <= point_q[lane_source[lane]];
      end
      group_start <= window_carrier[10:0];
    end
  end

  // Measure each beat against the latency bound
  // The pass counts as held in a cycle where a carrier of the window still waits for its receive and state data.
  // The bound is checked at the beat's last extraction, which can come a cycle before the beat is known to be done.
  logic        beat_open;
  logic [11:0] beat_age;
  logic [11:0] beat_carriers;
  logic [11:0] beat_total;
  logic [11:0] beat_groups;
  logic [11:0] extraction_age;
  logic [11:0] last_extraction_age;
  logic        beat_held;
  logic        beat_finishing;

  assign beat_finishing = done_now | last_taken;
  assign beat_total = beat_carriers + 12'(extract_count);
  assign beat_groups = (beat_total + 12'(LANES - 1)) >> LANE_BITS;
  assign extraction_age = (extract_count != '0) ? beat_age : last_extraction_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_open <= 1'b0;
      beat_age <= '0;
      beat_carriers <= '0;
      last_extraction_age <= '0;
      beat_held <= 1'b0;
    end else if (pass_start) begin
      beat_open <= 1'b0;
    end else if (beat_load) begin
      beat_open <= 1'b1;
      beat_age <= 12'd2;
      beat_carriers <= '0;
      last_extraction_age <= 12'd2;
      beat_held <= 1'b0;
    end else if (stale) begin
      beat_open <= 1'b0;
    end else if (beat_open) begin
      beat_open <= ~beat_finishing;
      beat_age <= beat_age + 12'(beat_age != '1);
      beat_carriers <= beat_total;
      last_extraction_age <= extraction_age;
      beat_held <= beat_held | pass_held;
    end
  end

  // Carry the count of a beat that is replaced before it is spent
  // Its last carriers wait in the carry and go in the next cycle's group, so its bound is checked in that cycle.
  logic        carried_open;
  logic [11:0] carried_age;
  logic [11:0] carried_carriers;
  logic [11:0] carried_groups;
  logic        carried_held;

  assign carried_groups = (carried_carriers + 12'(extract_count) + 12'(LANES - 1)) >> LANE_BITS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_open <= 1'b0;
      carried_age <= '0;
      carried_carriers <= '0;
      carried_held <= 1'b0;
    end else begin
      carried_open <= beat_load & beat_open & ~beat_finishing;
      carried_age <= beat_age + 12'd1;
      carried_carriers <= beat_total;
      carried_held <= beat_held | pass_held;
    end
  end

  // Check the beat flow
  beat_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_open && beat_finishing && !beat_held && (beat_total != '0)) || ((extraction_age - 12'd1) <= beat_groups));
  carried_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !(carried_open && !carried_held && !pass_held) || ((carried_age - 12'd1) <= carried_groups));
  carried_spent: assert property (@(posedge clk) disable iff (!rst_n)
    !carried_open || (position_after > 7'(CARRY_BITS)));
  beat_taken_at_once: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_open && (beat_age == 12'd2) && !beat_first && extract_enable && !pass_held)
    || (position_after > 7'(CARRY_BITS)) || last_taken);
  leftover_fits: assert property (@(posedge clk) disable iff (!rst_n)
    !beat_load || (position_after >= 7'd64));
  reference_groups_whole: assert property (@(posedge clk) disable iff (!rst_n)
    !(pass_ce && take[0]) || (&take));
  no_load_at_pass_start: assert property (@(posedge clk) disable iff (!rst_n)
    !pass_start || !beat_load);
  first_beat_fresh: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_load && stream_start) || ((read_position == 7'(HELD_BITS)) && !beat_seen && !short_seen && pass_data));
  stale_before_any_bit: assert property (@(posedge clk) disable iff (!rst_n)
    !stale || (pass_data && !pass_done && !dropping && !beat_load && (take == '0)));
  takeover_at_fresh_pass: assert property (@(posedge clk) disable iff (!rst_n)
    !takeover || (pass_data && next_data && !pass_start && !pass_done && !dropping && !beat_load
                  && (window_carrier == 12'd0)));

endmodule
