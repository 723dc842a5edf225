// Four-state reset check of ccu_top with idle inputs.
`timescale 1ns/1ps

module xcheck_top_tb;
`include "ccu_params.vh"

  localparam real CLK_NS = 1.2;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 40.0;          // minimum length of either reset
  localparam integer WALK_CYCLES = 130;     // tag clear walk after the core reset
  localparam integer IDLE_CYCLES = 300;
  localparam integer MAX_REPORTS = 20;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // IDLE INPUTS
  reg                    apb_psel = 1'b0;
  reg                    apb_penable = 1'b0;
  reg                    apb_pwrite = 1'b0;
  reg  [11:0]            apb_paddr = 12'h000;
  reg  [31:0]            apb_pwdata = 32'h0;

  wire                   chk_ready;
  wire                   ret_ready;
  wire                   rsp_valid;
  wire [11:0]            rsp_tag;
  wire                   rsp_grant;
  wire                   rsp_error;
  wire                   m_axi_arvalid;
  wire [39:0]            m_axi_araddr;
  wire [AXI_ID_BITS-1:0] m_axi_arid;
  wire                   m_axi_rready;
  wire                   m_axi_awvalid;
  wire [39:0]            m_axi_awaddr;
  wire                   m_axi_wvalid;
  wire [63:0]            m_axi_wdata;
  wire [7:0]             m_axi_wstrb;
  wire                   m_axi_wlast;
  wire                   m_axi_bready;
  wire [31:0]            apb_prdata;
  wire                   apb_pready;
  wire                   apb_pslverr;
  wire [10:0]            scan_out;

  ccu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out),
    .chk_valid     (1'b0),
    .chk_ready     (chk_ready),
    .chk_dest      (24'd0),
    .chk_tc        (2'd0),
    .chk_demand    (16'd0),
    .chk_tag       (12'd0),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_grant     (rsp_grant),
    .rsp_error     (rsp_error),
    .ret_valid     (1'b0),
    .ret_ready     (ret_ready),
    .ret_dest      (24'd0),
    .ret_tc        (2'd0),
    .ret_credit    (16'd0),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (64'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rid     ({AXI_ID_BITS{1'b0}}),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (2'd0),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // CHECK WINDOWS
  // Each group of outputs is checked from the edge at which the reset acts
  // on it, and then through every later reset. The AXI valids and readies are
  // gated asynchronously, the port readies and rsp_valid fall at the second
  // clk edge, the core logic resets at the fourth, the banks at the fifth and
  // the APB side at the second pclk edge.
  reg     axi_open = 1'b0;
  reg     ready_open = 1'b0;
  reg     bank_open = 1'b0;
  reg     apb_open = 1'b0;
  integer unknowns = 0;
  integer clk_samples = 0;
  integer pclk_samples = 0;

  always @(negedge rst_n) begin
    #0.01;
    axi_open = 1'b1;
    check_axi;
    repeat (2) @(posedge clk);
    ready_open = 1'b1;
    repeat (3) @(posedge clk);
    bank_open = 1'b1;
  end

  always @(negedge presetn) begin
    repeat (2) @(posedge pclk);
    apb_open = 1'b1;
  end

  task report(input [8*24-1:0] name, input value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= MAX_REPORTS) begin
        $display("XCHECK FAIL %t ccu_top.%0s = %b", $realtime, name, value);
      end
    end
  endtask

  // Bank outputs in place, one edge behind the top's core logic
  task check_bank(input [8*8-1:0] bank, input op_credit, input fill_credit, input ans_valid, input msg_valid,
                  input msg_victim, input hit_pulse, input miss_pulse, input ready, input idle, input clean_busy);
    begin
      if (^op_credit === 1'bx) report({bank, ".op_credit"}, op_credit);
      if (^fill_credit === 1'bx) report({bank, ".fill_credit"}, fill_credit);
      if (^ans_valid === 1'bx) report({bank, ".ans_valid"}, ans_valid);
      if (^msg_valid === 1'bx) report({bank, ".msg_valid"}, msg_valid);
      if (^msg_victim === 1'bx) report({bank, ".msg_victim"}, msg_victim);
      if (^hit_pulse === 1'bx) report({bank, ".hit_pulse"}, hit_pulse);
      if (^miss_pulse === 1'bx) report({bank, ".miss_pulse"}, miss_pulse);
      if (^ready === 1'bx) report({bank, ".ready"}, ready);
      if (^idle === 1'bx) report({bank, ".idle"}, idle);
      if (^clean_busy === 1'bx) report({bank, ".clean_busy"}, clean_busy);
    end
  endtask

  task check_axi;
    begin
      if (^m_axi_arvalid === 1'bx) report("m_axi_arvalid", m_axi_arvalid);
      if (^m_axi_rready === 1'bx) report("m_axi_rready", m_axi_rready);
      if (^m_axi_awvalid === 1'bx) report("m_axi_awvalid", m_axi_awvalid);
      if (^m_axi_wvalid === 1'bx) report("m_axi_wvalid", m_axi_wvalid);
      if (^m_axi_bready === 1'bx) report("m_axi_bready", m_axi_bready);
    end
  endtask

  // Mid-cycle samples
  always @(negedge clk) begin
    if (axi_open) begin
      clk_samples = clk_samples + 1;
      check_axi;
    end
    if (ready_open) begin
      if (^chk_ready === 1'bx) report("chk_ready", chk_ready);
      if (^ret_ready === 1'bx) report("ret_ready", ret_ready);
      if (^rsp_valid === 1'bx) report("rsp_valid", rsp_valid);
    end
    if (bank_open) begin
      check_bank("u_bank0", dut.u_bank0.op_credit, dut.u_bank0.fill_credit, dut.u_bank0.ans_valid,
                 dut.u_bank0.msg_valid, dut.u_bank0.msg_victim, dut.u_bank0.hit_pulse, dut.u_bank0.miss_pulse,
                 dut.u_bank0.ready, dut.u_bank0.idle, dut.u_bank0.clean_busy);
      check_bank("u_bank1", dut.u_bank1.op_credit, dut.u_bank1.fill_credit, dut.u_bank1.ans_valid,
                 dut.u_bank1.msg_valid, dut.u_bank1.msg_victim, dut.u_bank1.hit_pulse, dut.u_bank1.miss_pulse,
                 dut.u_bank1.ready, dut.u_bank1.idle, dut.u_bank1.clean_busy);
      check_bank("u_bank2", dut.u_bank2.op_credit, dut.u_bank2.fill_credit, dut.u_bank2.ans_valid,
                 dut.u_bank2.msg_valid, dut.u_bank2.msg_victim, dut.u_bank2.hit_pulse, dut.u_bank2.miss_pulse,
                 dut.u_bank2.ready, dut.u_bank2.idle, dut.u_bank2.clean_busy);
      check_bank("u_bank3", dut.u_bank3.op_credit, dut.u_bank3.fill_credit, dut.u_bank3.ans_valid,
                 dut.u_bank3.msg_valid, dut.u_bank3.msg_victim, dut.u_bank3.hit_pulse, dut.u_bank3.miss_pulse,
                 dut.u_bank3.ready, dut.u_bank3.idle, dut.u_bank3.clean_busy);
    end
  end

  always @(negedge pclk) begin
    if (apb_open) begin
      pclk_samples = pclk_samples + 1;
      if (^apb_pready === 1'bx) report("apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx) report("apb_pslverr", apb_pslverr);
    end
  end

  // APB ACCESS
  reg [31:0] read_data;
  reg        read_error;
  integer    stimulus_errors = 0;

  task apb_access(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge pclk);
      #0.1;
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #0.1;
      apb_penable = 1'b1;
      waited = 0;
      @(negedge pclk);
      while (apb_pready !== 1'b1 && waited < 64) begin
        @(negedge pclk);
        waited = waited + 1;
      end
      if (apb_pready !== 1'b1) begin
        $display("XCHECK FAIL %t APB access to 0x%03h never completed", $realtime, address);
        stimulus_errors = stimulus_errors + 1;
      end
      read_data = apb_prdata;
      read_error = apb_pslverr;
      @(posedge pclk);
      #0.1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Wait for READY, then enable
  task enable_block;
    integer polls;
    begin
      polls = 0;
      read_data = 32'h0;
      while (!(read_error === 1'b0 && read_data[0] === 1'b1) && polls < 40) begin
        apb_access(1'b0, 12'h010, 32'h0);
        polls = polls + 1;
      end
      if (!(read_error === 1'b0 && read_data[0] === 1'b1)) begin
        $display("XCHECK FAIL %t STATUS.READY never set", $realtime);
        stimulus_errors = stimulus_errors + 1;
      end
      apb_access(1'b1, 12'h004, 32'h1);
      repeat (4) @(posedge clk);
      if (chk_ready !== 1'b1 || ret_ready !== 1'b1) begin
        $display("XCHECK FAIL %t chk_ready and ret_ready did not rise after CTRL.ENABLE", $realtime);
        stimulus_errors = stimulus_errors + 1;
      end
    end
  endtask

  // STIMULUS
  initial begin
    $timeformat(-9, 3, " ns", 0);
    read_error = 1'b1;

    // Both resets from an unknown start
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (WALK_CYCLES) @(posedge clk);
    enable_block;
    repeat (IDLE_CYCLES) @(posedge clk);

    // APB reset alone
    #0.37;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    apb_access(1'b0, 12'h010, 32'h0);
    if (read_error !== 1'b0 || read_data[0] !== 1'b1) begin
      $display("XCHECK FAIL %t STATUS read after the APB reset gave %h, error %b", $realtime, read_data, read_error);
      stimulus_errors = stimulus_errors + 1;
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    // Core reset alone
    #0.53;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (WALK_CYCLES) @(posedge clk);
    enable_block;
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("XCHECK ccu_top: %0d clk and %0d pclk samples, %0d unknown", clk_samples, pclk_samples, unknowns);
    if (unknowns == 0 && stimulus_errors == 0 && clk_samples > 0 && pclk_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
