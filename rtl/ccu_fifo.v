// Flop-based FIFO with registered full and empty flags.
module ccu_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output [WIDTH-1:0] head,
  output             empty,
  output             full,
  output [$clog2(DEPTH+1)-1:0] count
);

  localparam PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam CNT_BITS = $clog2(DEPTH + 1);
  localparam [PTR_BITS-1:0] LAST = DEPTH - 1;
  localparam [CNT_BITS-1:0] FULL = DEPTH;

  reg [WIDTH-1:0]            store [0:DEPTH-1];
  reg [PTR_BITS-1:0]         rd_ptr;
  reg [PTR_BITS-1:0]         wr_ptr;
  reg [CNT_BITS-1:0]         used;

  wire slot_free = (used != FULL) || pop;
  wire do_push   = push && slot_free;
  wire do_pop    = pop && (used != {CNT_BITS{1'b0}});

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= {PTR_BITS{1'b0}};
      wr_ptr <= {PTR_BITS{1'b0}};
      used   <= {CNT_BITS{1'b0}};
    end else begin
      if (do_push) begin
        wr_ptr <= (wr_ptr == LAST) ? {PTR_BITS{1'b0}} : wr_ptr + 1'b1;
      end
      if (do_pop) begin
        rd_ptr <= (rd_ptr == LAST) ? {PTR_BITS{1'b0}} : rd_ptr + 1'b1;
      end
      used <= used + {{(CNT_BITS-1){1'b0}}, do_push} - {{(CNT_BITS-1){1'b0}}, do_pop};
    end
  end

  // Storage
  // The free word at the write pointer takes push_data on every edge, and
  // push moves only the pointer and the count. Its enable then comes from
  // registers, because push is often a port valid with little of the cycle
  // left.
  always @(posedge clk) begin
    if (slot_free) begin
      store[wr_ptr] <= push_data;
    end
  end

  assign head  = store[rd_ptr];
  assign empty = (used == {CNT_BITS{1'b0}});
  assign full  = (used == FULL);
  assign count = used;

endmodule
