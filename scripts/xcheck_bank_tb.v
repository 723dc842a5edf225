// Four-state reset check of ccu_bank alone with idle inputs.
`timescale 1ns/1ps

module xcheck_bank_tb;
`include "ccu_params.vh"

  localparam real CLK_NS = 1.2;
  localparam integer RESET_CYCLES = 33;     // core_rst_n low for the 40 ns minimum of rst_n
  localparam integer WALK_LIMIT = 200;      // cycles allowed for the tag clear walk
  localparam integer IDLE_CYCLES = 300;
  localparam integer MAX_REPORTS = 20;

  // CLOCK AND RESET
  // The bank's rst_n comes from a register of the top, so it changes just
  // after a clock edge.
  reg clk = 1'b0;
  reg rst_n = 1'b1;

  always #(CLK_NS / 2.0) clk = ~clk;

  wire                  op_credit;
  wire                  fill_credit;
  wire                  ans_valid;
  wire [11:0]           ans_ctag;
  wire                  ans_grant;
  wire                  ans_error;
  wire                  msg_valid;
  wire                  msg_victim;
  wire [SET_BITS-1:0]   msg_set;
  wire [TAG_BITS-1:0]   msg_tag;
  wire [ENTRY_BITS-1:0] msg_entry;
  wire [63:0]           msg_data;
  wire                  hit_pulse;
  wire                  miss_pulse;
  wire                  ready;
  wire                  idle;
  wire                  clean_busy;
  wire [1:0]            scan_out;

  ccu_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_ret_valid     (1'b0),
    .op_ret_set       ({SET_BITS{1'b0}}),
    .op_ret_tag       ({TAG_BITS{1'b0}}),
    .op_ret_tc        (2'd0),
    .op_ret_credit    (16'd0),
    .op_chk_valid     (1'b0),
    .op_chk_set       ({SET_BITS{1'b0}}),
    .op_chk_tag       ({TAG_BITS{1'b0}}),
    .op_chk_tc        (2'd0),
    .op_chk_demand    (16'd0),
    .op_chk_ctag      (12'd0),
    .fill_valid       (1'b0),
    .fill_entry       ({ENTRY_BITS{1'b0}}),
    .fill_error       (1'b0),
    .fill_data        (64'd0),
    .msg_credit       (1'b0),
    .ans_credit       (1'b0),
    .vic_credit       (1'b0),
    .clean_start      (1'b0),
    .clean_invalidate (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'd0),
    .op_credit        (op_credit),
    .fill_credit      (fill_credit),
    .ans_valid        (ans_valid),
    .ans_ctag         (ans_ctag),
    .ans_grant        (ans_grant),
    .ans_error        (ans_error),
    .msg_valid        (msg_valid),
    .msg_victim       (msg_victim),
    .msg_set          (msg_set),
    .msg_tag          (msg_tag),
    .msg_entry        (msg_entry),
    .msg_data         (msg_data),
    .hit_pulse        (hit_pulse),
    .miss_pulse       (miss_pulse),
    .ready            (ready),
    .idle             (idle),
    .clean_busy       (clean_busy),
    .scan_out         (scan_out)
  );

  // CHECK WINDOW
  // The bank registers rst_n once, so its logic is reset at the second edge
  // after rst_n falls. The window stays open through every later reset.
  reg     open = 1'b0;
  integer unknowns = 0;
  integer samples = 0;

  always @(negedge rst_n) begin
    repeat (2) @(posedge clk);
    open = 1'b1;
  end

  task report(input [8*16-1:0] name, input value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= MAX_REPORTS) begin
        $display("XCHECK FAIL %t ccu_bank.%0s = %b", $realtime, name, value);
      end
    end
  endtask

  // Mid-cycle samples
  always @(negedge clk) begin
    if (open) begin
      samples = samples + 1;
      if (^op_credit === 1'bx) report("op_credit", op_credit);
      if (^fill_credit === 1'bx) report("fill_credit", fill_credit);
      if (^ans_valid === 1'bx) report("ans_valid", ans_valid);
      if (^msg_valid === 1'bx) report("msg_valid", msg_valid);
      if (^msg_victim === 1'bx) report("msg_victim", msg_victim);
      if (^hit_pulse === 1'bx) report("hit_pulse", hit_pulse);
      if (^miss_pulse === 1'bx) report("miss_pulse", miss_pulse);
      if (^ready === 1'bx) report("ready", ready);
      if (^idle === 1'bx) report("idle", idle);
      if (^clean_busy === 1'bx) report("clean_busy", clean_busy);
    end
  end

  // RESET AND WALK
  integer stimulus_errors = 0;

  task reset_and_walk;
    integer waited;
    begin
      @(posedge clk);
      #0.1;
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      waited = 0;
      while (ready !== 1'b1 && waited < WALK_LIMIT) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (ready !== 1'b1) begin
        $display("XCHECK FAIL %t ready did not rise within %0d cycles of the reset", $realtime, WALK_LIMIT);
        stimulus_errors = stimulus_errors + 1;
      end
      repeat (IDLE_CYCLES) @(posedge clk);
      if (idle !== 1'b1) begin
        $display("XCHECK FAIL %t the bank is not idle with idle inputs", $realtime);
        stimulus_errors = stimulus_errors + 1;
      end
    end
  endtask

  // STIMULUS
  // One reset from the unknown start and one from a running bank
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (3) @(posedge clk);
    reset_and_walk;
    reset_and_walk;

    $display("XCHECK ccu_bank: %0d clk samples, %0d unknown", samples, unknowns);
    if (unknowns == 0 && stimulus_errors == 0 && samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
