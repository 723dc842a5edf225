// Registered copy of the core reset for one region of the top.
module ccu_reset_copy (
  input  clk,
  input  rst_in_n,
  output rst_out_n
);

  wire rst_in;

  // A kit flop keeps synthesis from merging the copies into one register,
  // which would bring back a single reset net across the whole top.
  assign rst_in = ~rst_in_n;

  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK (clk),
    .D   (rst_in),
    .QN  (rst_out_n)
  );

endmodule
