// Round-robin merge of the four banks' answers into the rsp_ port register.
module ccu_answer_merge (
  input         clk,
  input         rst_n,

  input  [3:0]  ans_valid,
  input  [47:0] ans_ctag,
  input  [3:0]  ans_grant,
  input  [3:0]  ans_error,
  output [3:0]  ans_credit,

  output        rsp_valid,
  output [11:0] rsp_tag,
  output        rsp_grant,
  output        rsp_error,

  output        buffers_empty
);

/* verilator lint_off UNUSEDPARAM */
`include "ccu_params.vh"
/* verilator lint_on UNUSEDPARAM */

  wire [3:0]  offer;
  wire [55:0] offer_data;
  wire [3:0]  buffer_empty;
  wire [3:0]  win;

  reg  [1:0]  turn;          // bank with the highest priority
  reg         rsp_valid_q;
  reg  [13:0] rsp_data_q;
  reg  [3:0]  ans_credit_q;

  // BANK BUFFERS
  // An answer bypasses its empty buffer when it wins at once, so a hit
  // reaches the port one edge after it leaves the bank.
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [13:0]           incoming = {ans_ctag[b*12 +: 12], ans_grant[b], ans_error[b]};
      wire [13:0]           head;
      wire                  empty;

      ccu_fifo #(
        .WIDTH (14),
        .DEPTH (ANS_BUF_DEPTH)
      ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (ans_valid[b] && !(win[b] && empty)),
        .push_data (incoming),
        .pop       (win[b] && !empty),
        .head      (head),
        .empty     (empty),
        .full      (),
        .count     ()
      );

      assign offer[b]              = !empty || ans_valid[b];
      assign offer_data[b*14 +: 14] = empty ? incoming : head;
      assign buffer_empty[b]       = empty;
    end
  endgenerate

  // ROUND ROBIN
  wire [7:0] offer_twice   = {offer, offer} >> turn;
  wire [1:0] first_offset  = offer_twice[0] ? 2'd0 :
                             offer_twice[1] ? 2'd1 :
                             offer_twice[2] ? 2'd2 : 2'd3;
  wire [1:0] winner        = turn + first_offset;
  wire       any_offer     = (offer != 4'd0);

  assign win = any_offer ? (4'd1 << winner) : 4'd0;

  // PORT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      turn         <= 2'd0;
      rsp_valid_q  <= 1'b0;
      rsp_data_q   <= 14'd0;
      ans_credit_q <= 4'd0;
    end else begin
      rsp_valid_q  <= any_offer;
      ans_credit_q <= win;
      if (any_offer) begin
        rsp_data_q <= offer_data[winner*14 +: 14];
        turn       <= winner + 2'd1;
      end
    end
  end

  assign rsp_valid     = rsp_valid_q;
  assign rsp_tag       = rsp_data_q[13:2];
  assign rsp_grant     = rsp_data_q[1];
  assign rsp_error     = rsp_data_q[0];
  assign ans_credit    = ans_credit_q;
  assign buffers_empty = (buffer_empty == 4'hF);

endmodule
