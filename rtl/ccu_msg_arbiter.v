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
  miss_full,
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
  input                       miss_full;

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

  wire [3:0]           head_valid;
  wire [3:0]           head_victim;
  wire [4*MSG_WIDTH-1:0] head;
  wire [3:0]           miss_pop;
  wire [3:0]           victim_pop;

  // BANK BUFFERS
  // A miss request keeps its entry number in the record field.
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [63:0] payload = msg_victim[b] ? msg_data[b*64 +: 64]
                                          : {{(64-ENTRY_BITS){1'b0}}, msg_entry[b*ENTRY_BITS +: ENTRY_BITS]};
      wire        empty;
      wire        top;

      ccu_msg_buffer #(
        .WIDTH (MSG_WIDTH),
        .DEPTH (MSG_BUF_DEPTH)
      ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (msg_valid[b]),
        .push_data ({msg_victim[b], msg_set[b*7 +: 7], msg_tag[b*15 +: 15], payload}),
        .pop       (miss_pop[b] || victim_pop[b]),
        .head      (head[b*MSG_WIDTH +: MSG_WIDTH]),
        .head_top  (top),
        .empty     (empty)
      );

      assign head_valid[b]  = !empty;
      assign head_victim[b] = top;
    end
  endgenerate

  // MISS REQUESTS
  reg  [1:0]            miss_turn;
  reg  [23:0]           entered_q;
  reg                   miss_write_q;
  reg  [MISS_WIDTH-1:0] miss_word_q;

  wire [3:0] miss_offer = head_valid & ~head_victim;
  wire       miss_go    = (miss_offer != 4'd0) && !miss_full;
  wire [1:0] miss_bank  = pick(miss_offer, miss_turn);
  wire [MSG_WIDTH-1:0] miss_head = head[miss_bank*MSG_WIDTH +: MSG_WIDTH];

  assign miss_pop  = miss_go ? (4'd1 << miss_bank) : 4'd0;
  assign miss_push = miss_write_q;
  assign miss_data = miss_word_q;

  // VICTIMS
  // A victim is written as two words on consecutive cycles, and its bank
  // stays selected between them so the bank's order is kept. Both queues
  // are written from registers to keep the buffer read out of the SRAM
  // input timing, so the room check allows for the word in that register.
  reg        second_word;
  reg [1:0]  victim_bank;
  reg [1:0]  victim_turn;
  reg        victim_write_q;
  reg [63:0] victim_word_q;

  wire [3:0] victim_offer = head_valid & head_victim;
  wire       victim_room  = (victim_count <= 8'd125);
  wire       first_go     = !second_word && (victim_offer != 4'd0) && victim_room;
  wire [1:0] first_bank   = pick(victim_offer, victim_turn);
  wire [1:0] write_bank   = second_word ? victim_bank : first_bank;
  wire [MSG_WIDTH-1:0] victim_head = head[write_bank*MSG_WIDTH +: MSG_WIDTH];
  wire [6:0]           victim_set  = victim_head[85:79];
  wire [14:0]          victim_tag  = victim_head[78:64];
  wire [8:0]           victim_low  = {victim_set, first_bank} ^ victim_tag[8:0] ^ {3'b000, victim_tag[14:9]};

  assign victim_pop  = second_word ? (4'd1 << victim_bank) : 4'd0;
  assign victim_push = victim_write_q;
  assign victim_data = victim_word_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_turn      <= 2'd0;
      miss_write_q   <= 1'b0;
      miss_word_q    <= {MISS_WIDTH{1'b0}};
      victim_turn    <= 2'd0;
      second_word    <= 1'b0;
      victim_bank    <= 2'd0;
      victim_write_q <= 1'b0;
      victim_word_q  <= 64'd0;
      entered_q      <= 24'd0;
    end else begin
      miss_write_q   <= miss_go;
      victim_write_q <= first_go || second_word;
      if (miss_go) begin
        miss_turn   <= miss_bank + 2'd1;
        miss_word_q <= {entered_q, miss_bank, miss_head[ENTRY_BITS-1:0], miss_head[85:64]};
      end
      if (first_go) begin
        second_word   <= 1'b1;
        victim_bank   <= first_bank;
        victim_turn   <= first_bank + 2'd1;
        victim_word_q <= {38'd0, first_bank, victim_tag, victim_low};
      end else if (second_word) begin
        second_word   <= 1'b0;
        victim_word_q <= victim_head[63:0];
        entered_q     <= entered_q + 24'd1;
      end
    end
  end

  // CREDITS
  reg [3:0] msg_credit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      msg_credit_q <= 4'd0;
    end else begin
      msg_credit_q <= miss_pop | victim_pop;
    end
  end

  assign msg_credit      = msg_credit_q;
  assign idle            = (head_valid == 4'd0) && !second_word && !miss_write_q && !victim_write_q;

endmodule
