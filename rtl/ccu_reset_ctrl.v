// Reset synchronizers of both clock domains and their cross-domain copies.
module ccu_reset_ctrl (
  input  clk,
  input  pclk,
  input  rst_n,
  input  presetn,
  input  test_mode,
  output core_rst_n,      // clk domain, asserted at the second edge
  output axi_rst_n,       // clk domain, asserted asynchronously
  output bridge_rst_n,    // clk half of the register bridge
  output apb_rst_n,       // pclk domain
  output core_on_pclk     // core out of reset, seen in the pclk domain
);

  wire core_sync;
  wire apb_sync;
  wire apb_on_clk;
  wire core_on_pclk_sync;

  // CORE RESET
  ccu_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync)
  );

  assign core_rst_n = test_mode ? rst_n : core_sync;

  // AXI PORT GATING
  ccu_reset_sync u_axi_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_rst_n)
  );

  // APB RESET
  ccu_sync u_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_sync)
  );

  assign apb_rst_n = test_mode ? presetn : apb_sync;

  // CROSS-DOMAIN COPIES
  ccu_sync u_apb_to_clk (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_on_clk)
  );

  assign bridge_rst_n = core_rst_n & (test_mode ? presetn : apb_on_clk);

  ccu_sync u_core_to_pclk (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_on_pclk_sync)
  );

  assign core_on_pclk = test_mode ? rst_n : core_on_pclk_sync;

endmodule
