// Two-flop synchronizer for a level signal.
module ccu_sync (
  input  clk,
  input  d,
  output q
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
