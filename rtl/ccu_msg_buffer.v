// Message buffer of one bank, with a clock gate on every entry.
module ccu_msg_buffer #(
  parameter WIDTH = 8,
  parameter DEPTH = 8
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output [WIDTH-1:0] head,
  output             head_top,     // top bit of the head entry, from a register
  output             empty
);

  localparam PTR_BITS = $clog2(DEPTH);
  localparam CNT_BITS = $clog2(DEPTH + 1);

  reg [PTR_BITS-1:0] wr_ptr;
  reg [PTR_BITS-1:0] rd_ptr;
  reg [CNT_BITS-1:0] used;

  reg [DEPTH-1:0]    tops;
  reg                head_top_q;

  wire [WIDTH*DEPTH-1:0] store;

  // POINTERS
  // The bank holds the credits, so a push never finds the buffer full.
  always @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= {PTR_BITS{1'b0}};
      rd_ptr <= {PTR_BITS{1'b0}};
      used   <= {CNT_BITS{1'b0}};
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      used <= used + {{(CNT_BITS-1){1'b0}}, push} - {{(CNT_BITS-1){1'b0}}, pop};
    end
  end

  // HEAD TOP BIT
  // The arbiter decides on this bit, so it is kept in a register instead of
  // coming through the read multiplexer. After the edge the head is the
  // pushed entry only when nothing else is left in the buffer.
  wire [PTR_BITS-1:0] next_ptr = rd_ptr + 1'b1;
  wire                last_one = (used == {{(CNT_BITS-1){1'b0}}, 1'b1});
  wire                nothing_left = (used == {CNT_BITS{1'b0}}) || (last_one && pop);

  always @(posedge clk) begin
    if (!rst_n) begin
      tops       <= {DEPTH{1'b0}};
      head_top_q <= 1'b0;
    end else begin
      if (push) begin
        tops[wr_ptr] <= push_data[WIDTH-1];
      end
      if (nothing_left) begin
        head_top_q <= push && push_data[WIDTH-1];
      end else begin
        head_top_q <= pop ? tops[next_ptr] : tops[rd_ptr];
      end
    end
  end

  // ENTRIES
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] data_q;

      ccu_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && (wr_ptr == i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= push_data;
      end

      assign store[i*WIDTH +: WIDTH] = data_q;
    end
  endgenerate

  assign head  = store[rd_ptr*WIDTH +: WIDTH];
  assign head_top = head_top_q;
  assign empty    = (used == {CNT_BITS{1'b0}});

endmodule
