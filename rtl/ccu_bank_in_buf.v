// Bank input buffer fed by a return lane and a check lane, return first.
module ccu_bank_in_buf #(
  parameter WIDTH = 53,
  parameter DEPTH = 8
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              ret_valid,
  input  [WIDTH-1:0] ret_data,
  input              chk_valid,
  input  [WIDTH-1:0] chk_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data
);

  localparam PTR_BITS = $clog2(DEPTH);
  localparam CNT_BITS = $clog2(DEPTH + 1);
  localparam integer LAST_INDEX = DEPTH - 1;
  localparam [PTR_BITS-1:0] LAST = LAST_INDEX[PTR_BITS-1:0];

  reg  [PTR_BITS-1:0] wr_ptr;
  reg  [PTR_BITS-1:0] rd_ptr;
  reg  [CNT_BITS-1:0] used;

  // WRITE SLOTS
  // The return takes the write pointer and the check the slot after it, or
  // the write pointer itself when no return comes in that cycle.
  wire [PTR_BITS-1:0] wr_next = (wr_ptr == LAST) ? {PTR_BITS{1'b0}} : wr_ptr + 1'b1;
  wire [PTR_BITS-1:0] chk_slot = ret_valid ? wr_next : wr_ptr;

  wire [WIDTH-1:0] entry_data [0:DEPTH-1];

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire             entry_clk;
      wire             take_ret = ret_valid && (wr_ptr == i);
      wire             take_chk = chk_valid && (chk_slot == i);
      reg  [WIDTH-1:0] data_q;

      ccu_clock_gate u_gate (
        .clk       (clk),
        .enable    (take_ret || take_chk),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= take_ret ? ret_data : chk_data;
      end

      assign entry_data[i] = data_q;
    end
  endgenerate

  // POINTERS
  wire [1:0] pushed = {1'b0, ret_valid} + {1'b0, chk_valid};
  wire       popped = pop && (used != {CNT_BITS{1'b0}});

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= {PTR_BITS{1'b0}};
      rd_ptr <= {PTR_BITS{1'b0}};
      used   <= {CNT_BITS{1'b0}};
    end else begin
      if (ret_valid && chk_valid) begin
        wr_ptr <= (wr_next == LAST) ? {PTR_BITS{1'b0}} : wr_next + 1'b1;
      end else if (ret_valid || chk_valid) begin
        wr_ptr <= wr_next;
      end
      if (popped) begin
        rd_ptr <= (rd_ptr == LAST) ? {PTR_BITS{1'b0}} : rd_ptr + 1'b1;
      end
      used <= used + {{(CNT_BITS-2){1'b0}}, pushed} - {{(CNT_BITS-1){1'b0}}, popped};
    end
  end

  assign head_valid = (used != {CNT_BITS{1'b0}});
  assign head_data  = entry_data[rd_ptr];

endmodule
