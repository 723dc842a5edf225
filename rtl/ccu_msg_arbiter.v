// Per-bank message buffers feeding the miss request queue and the victim writeback buffer.
module ccu_msg_arbiter (
  clk,
  rst_n,
  scan_en,
  msg_valid,
  msg_victim,
  msg_set,
  msg_tag,
  msg_entry,
  msg_data,
  msg_credit,
  miss_push,
  miss_data,
  miss_count,
  victim_push,
  victim_data,
  victim_count,
  idle
);

/* verilator lint_off UNUSEDPARAM */
`include "ccu_params.vh"
/* verilator lint_on UNUSEDPARAM */

  localparam MISS_WIDTH = 24 + 2 + ENTRY_BITS + SET_BITS + TAG_BITS;

  input                       clk;
  input                       rst_n;
  input                       scan_en;

  // bank messages
  input  [3:0]                msg_valid;
  input  [3:0]                msg_victim;
  input  [27:0]               msg_set;
  input  [59:0]               msg_tag;
  input  [4*ENTRY_BITS-1:0]   msg_entry;
  input  [255:0]              msg_data;
  output [3:0]                msg_credit;

  // miss request queue
  output                      miss_push;
  output [MISS_WIDTH-1:0]     miss_data;        // {fence stamp, bank, entry, set, tag}
  input  [7:0]                miss_count;

  // victim writeback buffer
  output                      victim_push;
  output [63:0]               victim_data;      // address word {bank, destination}, then the record
  input  [7:0]                victim_count;

  output                      idle;

  localparam MSG_WIDTH = 1 + SET_BITS + TAG_BITS + 64;

  function [1:0] pick;
    input [3:0] offer;
    input [1:0] turn;
    reg   [7:0] rotated;
    begin
      rotated = {offer, offer} >> turn;
      pick = turn + (rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3);
    end
  endfunction

  wire [3:0]             head_valid;
  wire [3:0]             head_victim;
  wire [4*MSG_WIDTH-1:0] head;
  wire [3:0]             empty;
  reg  [3:0]             take_q;

  // BANK BUFFERS
  // A miss request keeps its entry number in the record field.
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [63:0] payload = msg_victim[b] ? msg_data[b*64 +: 64]
                                          : {{(64-ENTRY_BITS){1'b0}}, msg_entry[b*ENTRY_BITS +: ENTRY_BITS]};

      ccu_msg_buffer #(
        .WIDTH (MSG_WIDTH),
        .DEPTH (MSG_BUF_DEPTH)
      ) u_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (msg_valid[b]),
        .push_data  ({msg_victim[b], msg_set[b*7 +: 7], msg_tag[b*15 +: 15], payload}),
        .take       (take_q[b]),
        .head       (head[b*MSG_WIDTH +: MSG_WIDTH]),
        .head_valid (head_valid[b]),
        .credit     (msg_credit[b]),
        .empty      (empty[b])
      );

      assign head_victim[b] = head[b*MSG_WIDTH + MSG_WIDTH - 1];
    end
  endgenerate

  // CHOICE
  // A bank is chosen one cycle before its head is read, and the take goes
  // back from a register, so no path crosses the die twice in one cycle.
  // A taken head stays in its buffer for one more cycle and is not offered
  // in it. A victim is taken in its record cycle, and no second victim is
  // chosen in the cycle in which the first one's address word is read.
  reg        miss_read_q;
  reg  [1:0] miss_bank_q;
  reg  [1:0] miss_turn;
  reg        victim_address_q;
  reg        victim_record_q;
  reg  [1:0] victim_bank_q;
  reg  [1:0] victim_turn;
  reg        miss_write_q;
  reg        victim_write_q;

  wire [3:0] offered = head_valid & ~take_q;

  // The room checks allow for what can still be in this unit's registers
  // ahead of each queue, two miss requests or two victim words.
  wire [3:0] miss_offer   = offered & ~head_victim;
  wire       miss_room    = (miss_count <= 8'd125);
  wire       miss_go      = (miss_offer != 4'd0) && miss_room;
  wire [1:0] miss_bank    = pick(miss_offer, miss_turn);

  wire [3:0] victim_offer = offered & head_victim;
  wire       victim_room  = (victim_count <= 8'd124);
  wire       victim_go    = !victim_address_q && (victim_offer != 4'd0) && victim_room;
  wire [1:0] victim_bank  = pick(victim_offer, victim_turn);

  wire [3:0] miss_take   = miss_go ? (4'd1 << miss_bank) : 4'd0;
  wire [3:0] victim_take = victim_address_q ? (4'd1 << victim_bank_q) : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      take_q           <= 4'd0;
      miss_read_q      <= 1'b0;
      miss_bank_q      <= 2'd0;
      miss_turn        <= 2'd0;
      victim_address_q <= 1'b0;
      victim_record_q  <= 1'b0;
      victim_bank_q    <= 2'd0;
      victim_turn      <= 2'd0;
    end else begin
      take_q           <= miss_take | victim_take;
      miss_read_q      <= miss_go;
      victim_address_q <= victim_go;
      victim_record_q  <= victim_address_q;
      if (miss_go) begin
        miss_bank_q <= miss_bank;
        miss_turn   <= miss_bank + 2'd1;
      end
      if (victim_go) begin
        victim_bank_q <= victim_bank;
        victim_turn   <= victim_bank + 2'd1;
      end
    end
  end

  // MISS REQUESTS
  reg  [23:0]           entered_q;
  reg  [MISS_WIDTH-1:0] miss_word_q;

  wire [MSG_WIDTH-1:0] miss_head = head[miss_bank_q*MSG_WIDTH +: MSG_WIDTH];

  assign miss_push = miss_write_q;
  assign miss_data = miss_word_q;

  // VICTIMS
  // A victim is written as two words on consecutive cycles, address first.
  // Its head is taken only for the record word, and a miss request behind
  // it in the same bank is read after the record, so its stamp counts it.
  reg [63:0] victim_word_q;

  wire [MSG_WIDTH-1:0] victim_head = head[victim_bank_q*MSG_WIDTH +: MSG_WIDTH];
  wire [6:0]           victim_set  = victim_head[85:79];
  wire [14:0]          victim_tag  = victim_head[78:64];
  wire [8:0]           victim_low  = {victim_set, victim_bank_q} ^ victim_tag[8:0] ^ {3'b000, victim_tag[14:9]};

  assign victim_push = victim_write_q;
  assign victim_data = victim_word_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_write_q   <= 1'b0;
      miss_word_q    <= {MISS_WIDTH{1'b0}};
      victim_write_q <= 1'b0;
      victim_word_q  <= 64'd0;
      entered_q      <= 24'd0;
    end else begin
      miss_write_q   <= miss_read_q;
      victim_write_q <= victim_address_q || victim_record_q;
      if (miss_read_q) begin
        miss_word_q <= {entered_q, miss_bank_q, miss_head[ENTRY_BITS-1:0], miss_head[85:64]};
      end
      if (victim_address_q) begin
        victim_word_q <= {38'd0, victim_bank_q, victim_tag, victim_low};
      end else if (victim_record_q) begin
        victim_word_q <= victim_head[63:0];
        entered_q     <= entered_q + 24'd1;
      end
    end
  end

  // Every message still in this unit is in a buffer until the edge that
  // loads its last word into a write register.
  assign idle = (empty == 4'hF) && !miss_write_q && !victim_write_q;

endmodule
