// Message buffer of one bank, with a clock gate on every entry and a registered head.
module ccu_msg_buffer #(
  parameter WIDTH = 8,
  parameter DEPTH = 8
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              take,         // from an arbiter register, the head leaves at this edge
  output [WIDTH-1:0] head,
  output             head_valid,
  output             credit,       // an entry was freed
  output             empty
);

  localparam PTR_BITS = $clog2(DEPTH);
  localparam CNT_BITS = $clog2(DEPTH + 1);

  reg [PTR_BITS-1:0] wr_ptr;
  reg [DEPTH-1:0]    rd_sel;         // one-hot read select
  reg [CNT_BITS-1:0] used;          // entries in use, the head register not counted
  reg                head_valid_q;
  reg [WIDTH-1:0]    head_q;
  reg                credit_q;
  reg                empty_q;

  wire [WIDTH*DEPTH-1:0] store;

  // HEAD REGISTER
  // The head is loaded on the buffer's own state and the arbiter's
  // registered take only, so the arbiter's choice never reaches the load
  // enable in the cycle in which it is made.
  wire load = (used != {CNT_BITS{1'b0}}) && (!head_valid_q || take);

  wire [CNT_BITS-1:0] used_next = used + {{(CNT_BITS-1){1'b0}}, push} - {{(CNT_BITS-1){1'b0}}, load};
  wire                head_next = load || (head_valid_q && !take);

  // The bank holds a credit for every entry, so a push never finds the
  // entries full. The head register is outside the credits.
  always @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr       <= {PTR_BITS{1'b0}};
      rd_sel       <= {{(DEPTH-1){1'b0}}, 1'b1};
      used         <= {CNT_BITS{1'b0}};
      head_valid_q <= 1'b0;
      credit_q     <= 1'b0;
      empty_q      <= 1'b1;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (load) begin
        rd_sel <= {rd_sel[DEPTH-2:0], rd_sel[DEPTH-1]};
      end
      used         <= used_next;
      head_valid_q <= head_next;
      credit_q     <= load;
      empty_q      <= (used_next == {CNT_BITS{1'b0}}) && !head_next;
    end
  end

  // The read multiplexer is an AND-OR over the entries, selected by a
  // one-hot register, so each entry's select leaves a flop. The placer
  // spreads a west bank's entries over both strips, and with the select
  // decoded from a binary pointer the read crossed the die twice (-90.9 ps
  // at placement in a trial). Synthesis maps the indexed part-select of the
  // same read in about 3,000 more cells over the four buffers.
  reg     [WIDTH-1:0] read_data;
  integer             entry;

  always @(*) begin
    read_data = {WIDTH{1'b0}};
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      read_data = read_data | (store[entry*WIDTH +: WIDTH] & {WIDTH{rd_sel[entry]}});
    end
  end

  always @(posedge clk) begin
    if (load) begin
      head_q <= read_data;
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

  assign head       = head_q;
  assign head_valid = head_valid_q;
  assign credit     = credit_q;
  assign empty      = empty_q;

endmodule
