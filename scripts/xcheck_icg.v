// Behavioural clock gate with the pins of the kit's ICGx1 cell, for Icarus.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // LATCH OPEN WHILE CLK IS LOW
  always @(CLK or ENA or SE) begin
    if (CLK == 1'b0) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
