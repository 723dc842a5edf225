// Behavioural flop with the pins of the kit's DFFHQNx1 cell, for Icarus.
module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input      D;
  input      CLK;

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
