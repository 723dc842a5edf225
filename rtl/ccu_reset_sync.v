// Reset synchronizer with asynchronous assertion and synchronous release.
module ccu_reset_sync (
  input  clk,
  input  arst_n,
  input  test_mode,
  output rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset directly in test mode
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
