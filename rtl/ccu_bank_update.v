// Read-modify-write of one credit record at stage B3 of the bank pipeline.
module ccu_bank_update (
  input  [63:0] record_b4,       // written by the operation now in B4
  input  [63:0] record_h1,       // written one cycle earlier
  input  [63:0] record_h2,       // written two cycles earlier
  input  [63:0] record_sram,     // read from the data SRAM of the hit way
  input  [63:0] record_fill,     // read data of a fill, taken whole
  input  [4:0]  select_record,   // one-hot {fill, sram, h2, h1, b4}
  input  [15:0] select_operand,  // one-hot, bit 4*source+class, source as in select_record
  input  [3:0]  class_onehot,    // class to replace, zero for a fill
  input         is_check,
  input  [15:0] amount,          // demand of a check or credit of a return
  output [63:0] record_next,
  output        grant
);

  // SOURCES
  wire [63:0] source [0:3];

  assign source[0] = record_b4;
  assign source[1] = record_h1;
  assign source[2] = record_h2;
  assign source[3] = record_sram;

  // OPERAND AND RECORD SELECT
  // Source and class are folded into one one-hot select, so the loop sees a
  // single AND-OR level in front of the adder.
  reg [15:0] operand;
  reg [63:0] record;
  integer    s;
  integer    k;

  always @* begin
    operand = 16'd0;
    record  = {64{select_record[4]}} & record_fill;
    for (s = 0; s < 4; s = s + 1) begin
      record = record | ({64{select_record[s]}} & source[s]);
      for (k = 0; k < 4; k = k + 1) begin
        operand = operand | ({16{select_operand[4*s+k]}} & source[s][16*k +: 16]);
      end
    end
  end

  // SATURATING ADD OR SUBTRACT
  // A check adds the inverted demand with a carry in, so the carry out is the
  // grant. A return saturates on the carry out.
  wire [15:0] addend = is_check ? ~amount : amount;
  wire [16:0] sum    = {1'b0, operand} + {1'b0, addend} + {16'd0, is_check};
  wire        carry  = sum[16];

  wire [15:0] when_carry    = is_check ? sum[15:0] : 16'hFFFF;
  wire [15:0] when_no_carry = is_check ? operand : sum[15:0];
  wire [15:0] value         = carry ? when_carry : when_no_carry;

  // MERGE
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_class
      assign record_next[16*c +: 16] = class_onehot[c] ? value : record[16*c +: 16];
    end
  endgenerate

  assign grant = is_check && carry;

endmodule
