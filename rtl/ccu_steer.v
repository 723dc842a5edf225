// Hash, acceptance order and credits for the check and return lanes of the four banks.
module ccu_steer (
  input         clk,
  input         rst_n,

  // check ingress
  input         chk_main_valid,
  input         chk_main_fresh,
  input  [53:0] chk_main_data,     // {dest, tc, demand, ctag}
  input  [7:0]  chk_main_side,     // older returns to its bank not yet issued
  output [7:0]  chk_main_side_in,
  input         chk_skid_valid,
  input         chk_skid_fresh,
  input  [23:0] chk_skid_dest,
  input  [7:0]  chk_skid_side,
  output [7:0]  chk_skid_side_in,
  output        chk_take,

  // return ingress
  input         ret_main_valid,
  input         ret_main_fresh,
  input  [41:0] ret_main_data,     // {dest, tc, credit}
  input  [3:0]  ret_main_side,     // checks to its bank accepted before it
  output [3:0]  ret_main_side_in,
  input         ret_skid_fresh,
  input  [23:0] ret_skid_dest,
  input  [3:0]  ret_skid_side,
  output [3:0]  ret_skid_side_in,
  output        ret_take,

  // held-return queue
  output        held_push,
  output [45:0] held_push_data,    // {checks before it, bank, set, tag, tc, credit}
  input         held_full,
  input         held_head_valid,
  input  [45:0] held_head_data,
  output        held_pop,

  // bank links
  input  [3:0]  op_credit,
  output [3:0]  op_ret_valid,
  output [27:0] op_ret_set,
  output [59:0] op_ret_tag,
  output [7:0]  op_ret_tc,
  output [63:0] op_ret_credit,
  output [3:0]  op_chk_valid,
  output [6:0]  op_chk_set,
  output [14:0] op_chk_tag,
  output [1:0]  op_chk_tc,
  output [15:0] op_chk_demand,
  output [11:0] op_chk_ctag,

  output        links_idle
);

/* verilator lint_off UNUSEDPARAM */
`include "ccu_params.vh"
/* verilator lint_on UNUSEDPARAM */

  localparam CREDIT_BITS = $clog2(IN_BUF_DEPTH + 1);
  localparam [CREDIT_BITS-1:0] CREDIT_FULL = IN_BUF_DEPTH;

  function [8:0] hash_index;
    input [23:0] dest;
    hash_index = dest[8:0] ^ dest[17:9] ^ {3'b000, dest[23:18]};
  endfunction

  // PER-BANK STATE
  // The decisions below use only flags taken straight from the per-bank
  // counts, because the check decision follows the return decision within
  // the same cycle.
  wire [31:0]              ret_pending;    // returns counted and not yet issued
  wire [15:0]              chk_accepted;
  wire [15:0]              chk_issued;
  wire [4*CREDIT_BITS-1:0] credit;
  wire [3:0]               ret_none;
  wire [3:0]               ret_one;
  wire [3:0]               chk_none;
  wire [3:0]               credit_one;
  wire [3:0]               credit_two;
  reg  [3:0]               op_credit_q;

  // CHECK AT THE INGRESS
  wire [23:0] chk_dest       = chk_main_data[53:30];
  wire [8:0]  chk_index      = hash_index(chk_dest);
  wire [1:0]  chk_bank       = chk_index[1:0];
  wire [8:0]  chk_skid_index = hash_index(chk_skid_dest);
  wire [1:0]  chk_skid_bank  = chk_skid_index[1:0];
  wire [1:0]  chk_fresh_bank = chk_main_fresh ? chk_bank : chk_skid_bank;
  wire        chk_fresh_any  = chk_main_fresh || chk_skid_fresh;

  // RETURN AT THE INGRESS
  wire [23:0] ret_dest       = ret_main_data[41:18];
  wire [8:0]  ret_index      = hash_index(ret_dest);
  wire [1:0]  ret_bank       = ret_index[1:0];
  wire [8:0]  ret_skid_index = hash_index(ret_skid_dest);
  wire [1:0]  ret_skid_bank  = ret_skid_index[1:0];
  wire [1:0]  ret_fresh_bank = ret_main_fresh ? ret_bank : ret_skid_bank;
  wire        ret_fresh_any  = ret_main_fresh || ret_skid_fresh;

  // HELD QUEUE HEAD
  wire [3:0]  head_sc   = held_head_data[45:42];
  wire [1:0]  head_bank = held_head_data[41:40];
  wire        head_go   = held_head_valid
                          && (chk_issued[head_bank*4 +: 4] == head_sc)
                          && credit_one[head_bank];

  // RETURN STRAIGHT TO ITS BANK
  // Only a return in its first cycle may pass the queue. After that it joins
  // the queue, which keeps the order tests of older returns off this path.
  wire [3:0] ret_sc      = ret_main_fresh ? chk_accepted[ret_bank*4 +: 4] : ret_main_side;
  wire       straight_go = ret_main_valid && ret_main_fresh
                           && ret_none[ret_bank] && chk_none[ret_bank] && credit_one[ret_bank];

  assign held_push = ret_main_valid && !straight_go && !held_full;
  assign ret_take  = straight_go || held_push;
  assign held_pop  = head_go;

  assign held_push_data = {ret_sc, ret_bank, ret_index[8:2], ret_dest[23:9], ret_main_data[17:0]};

  assign ret_main_side_in = ret_sc;
  assign ret_skid_side_in = ret_skid_fresh ? chk_accepted[ret_skid_bank*4 +: 4] : ret_skid_side;

  // CHECK TO ITS BANK
  // A check may go in the same cycle as the last older return to its bank,
  // because the bank writes its return lane ahead of its check lane. A return
  // accepted on the same edge as a check is older than the check.
  wire [3:0] ret_go;
  wire       same_edge_ret = ret_fresh_any && (ret_fresh_bank == chk_bank);
  wire       ret_to_chk    = (head_go && head_bank == chk_bank) || (straight_go && ret_bank == chk_bank);
  wire       left_none     = (chk_main_side == 8'd0);
  wire       left_one      = (chk_main_side == 8'd1);

  wire order_fresh = ret_none[chk_bank] ? (same_edge_ret == ret_to_chk)
                                        : (ret_one[chk_bank] && !same_edge_ret && ret_to_chk);
  wire order_held  = ret_to_chk ? left_one : left_none;
  wire credit_ok   = ret_to_chk ? credit_two[chk_bank] : credit_one[chk_bank];
  wire chk_go      = chk_main_valid && (chk_main_fresh ? order_fresh : order_held) && credit_ok;

  assign chk_take = chk_go;

  // OLDER RETURNS LEFT
  wire [7:0] main_left = chk_main_fresh ? ret_pending[chk_bank*8 +: 8] + {7'd0, same_edge_ret} : chk_main_side;
  wire       skid_same = ret_fresh_any && (ret_fresh_bank == chk_skid_bank);
  wire [7:0] skid_left = chk_skid_fresh ? ret_pending[chk_skid_bank*8 +: 8] + {7'd0, skid_same} : chk_skid_side;

  assign chk_main_side_in = main_left - {7'd0, ret_to_chk};
  assign chk_skid_side_in = chk_skid_valid ? skid_left - {7'd0, ret_go[chk_skid_bank]} : 8'd0;

  // PER-BANK COUNTERS
  wire [3:0] head_to;
  wire [3:0] chk_to;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      assign head_to[b] = head_go && (head_bank == b);
      assign ret_go[b]  = head_to[b] || (straight_go && (ret_bank == b));
      assign chk_to[b]  = chk_go && (chk_bank == b);

      wire ret_new = ret_fresh_any && (ret_fresh_bank == b);
      wire chk_new = chk_fresh_any && (chk_fresh_bank == b);

      reg [7:0]             ret_pending_q;
      reg [3:0]             chk_accepted_q;
      reg [3:0]             chk_issued_q;
      reg [CREDIT_BITS-1:0] credit_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          ret_pending_q  <= 8'd0;
          chk_accepted_q <= 4'd0;
          chk_issued_q   <= 4'd0;
          credit_q       <= CREDIT_FULL;
        end else begin
          ret_pending_q  <= ret_pending_q + {7'd0, ret_new} - {7'd0, ret_go[b]};
          chk_accepted_q <= chk_accepted_q + {3'd0, chk_new};
          chk_issued_q   <= chk_issued_q + {3'd0, chk_to[b]};
          credit_q       <= credit_q
                            + {{(CREDIT_BITS-1){1'b0}}, op_credit_q[b]}
                            - {{(CREDIT_BITS-1){1'b0}}, ret_go[b]}
                            - {{(CREDIT_BITS-1){1'b0}}, chk_to[b]};
        end
      end

      assign ret_pending[b*8 +: 8]                = ret_pending_q;
      assign chk_accepted[b*4 +: 4]               = chk_accepted_q;
      assign chk_issued[b*4 +: 4]                 = chk_issued_q;
      assign credit[b*CREDIT_BITS +: CREDIT_BITS] = credit_q;
      assign ret_none[b]                          = (ret_pending_q == 8'd0);
      assign ret_one[b]                           = (ret_pending_q == 8'd1);
      assign chk_none[b]                          = (chk_accepted_q == chk_issued_q);
      assign credit_one[b]                        = (credit_q != {CREDIT_BITS{1'b0}});
      assign credit_two[b]                        = (credit_q > {{(CREDIT_BITS-1){1'b0}}, 1'b1});
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      op_credit_q <= 4'd0;
    end else begin
      op_credit_q <= op_credit;
    end
  end

  // RETURN LANES
  wire [3:0]  ret_valid_w;
  wire [27:0] ret_set_w;
  wire [59:0] ret_tag_w;
  wire [7:0]  ret_tc_w;
  wire [63:0] ret_credit_w;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_ret_lane
      reg        valid_q;
      reg [6:0]  set_q;
      reg [14:0] tag_q;
      reg [1:0]  tc_q;
      reg [15:0] amount_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q  <= 1'b0;
          set_q    <= 7'd0;
          tag_q    <= 15'd0;
          tc_q     <= 2'd0;
          amount_q <= 16'd0;
        end else begin
          valid_q <= ret_go[b];
          if (head_to[b]) begin
            set_q    <= held_head_data[39:33];
            tag_q    <= held_head_data[32:18];
            tc_q     <= held_head_data[17:16];
            amount_q <= held_head_data[15:0];
          end else if (ret_go[b]) begin
            set_q    <= ret_index[8:2];
            tag_q    <= ret_dest[23:9];
            tc_q     <= ret_main_data[17:16];
            amount_q <= ret_main_data[15:0];
          end
        end
      end

      assign ret_valid_w[b]          = valid_q;
      assign ret_set_w[b*7 +: 7]     = set_q;
      assign ret_tag_w[b*15 +: 15]   = tag_q;
      assign ret_tc_w[b*2 +: 2]      = tc_q;
      assign ret_credit_w[b*16 +: 16] = amount_q;
    end
  endgenerate

  // CHECK LANE
  // One check leaves per cycle, so the four banks share its data register.
  reg [3:0]  chk_valid_q;
  reg [6:0]  chk_set_q;
  reg [14:0] chk_tag_q;
  reg [1:0]  chk_tc_q;
  reg [15:0] chk_demand_q;
  reg [11:0] chk_ctag_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      chk_valid_q  <= 4'd0;
      chk_set_q    <= 7'd0;
      chk_tag_q    <= 15'd0;
      chk_tc_q     <= 2'd0;
      chk_demand_q <= 16'd0;
      chk_ctag_q   <= 12'd0;
    end else begin
      chk_valid_q <= chk_to;
      if (chk_go) begin
        chk_set_q    <= chk_index[8:2];
        chk_tag_q    <= chk_dest[23:9];
        chk_tc_q     <= chk_main_data[29:28];
        chk_demand_q <= chk_main_data[27:12];
        chk_ctag_q   <= chk_main_data[11:0];
      end
    end
  end

  assign op_ret_valid  = ret_valid_w;
  assign op_ret_set    = ret_set_w;
  assign op_ret_tag    = ret_tag_w;
  assign op_ret_tc     = ret_tc_w;
  assign op_ret_credit = ret_credit_w;
  assign op_chk_valid  = chk_valid_q;
  assign op_chk_set    = chk_set_q;
  assign op_chk_tag    = chk_tag_q;
  assign op_chk_tc     = chk_tc_q;
  assign op_chk_demand = chk_demand_q;
  assign op_chk_ctag   = chk_ctag_q;

  // IDLE
  wire credits_home = (credit == {4{CREDIT_FULL}});

  assign links_idle = credits_home && (ret_valid_w == 4'd0) && (chk_valid_q == 4'd0) && (op_credit_q == 4'd0);

endmodule
