// Export stream buffer

module export_buffer #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Two beats of a quad at once
  input  logic             push,
  input  logic [WIDTH-1:0] push_low,
  input  logic [WIDTH-1:0] push_high,
  input  logic             push_first,
  output logic [2:0]       count,

  // Stream
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_first
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][WIDTH:0] entry;
  logic [DEPTH-1:0]          entry_load;
  logic [DEPTH-1:0]          clk_entry;
  logic                      pop;
  logic [2:0]                base;

  assign pop = out_valid & out_ready;
  assign base = count - 3'(pop);

  // Shift toward the head, new beats behind the last one kept
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic           take_low;
    logic           take_high;
    logic [WIDTH:0] stored;

    assign take_low = push & (base == 3'(slot));
    assign take_high = push & (base + 3'd1 == 3'(slot));
    assign entry_load[slot] = take_low | take_high | (pop & (3'(slot + 1) < count));

    clock_gate u_cg_entry (
      .clk        (clk),
      .enable     (entry_load[slot]),
      .test_enable(scan_en),
      .gclk       (clk_entry[slot])
    );

    always_ff @(posedge clk_entry[slot] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (take_low) begin
        stored <= {push_first, push_low};
      end else if (take_high) begin
        stored <= {1'b0, push_high};
      end else if (slot + 1 < DEPTH) begin
        stored <= entry[(slot + 1) % DEPTH];
      end
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + (push ? 3'd2 : 3'd0) - 3'(pop);
    end
  end

  assign out_valid = count != 3'd0;
  assign out_data = entry[0][WIDTH-1:0];
  assign out_first = entry[0][WIDTH];

  // Check that a push always finds room
  push_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    !push || (base <= 3'(DEPTH - 2)));

endmodule
