// Self-checking top-level testbench of the credit cache.
module ccu_tb;
  import ccu_tb_pkg::*;
  `include "ccu_params.vh"

  localparam int TAGS = 4096;
  localparam int QUEUE_DEPTH = 16;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TABLE_BASE = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERR_CLEAR = 12'h014;
  localparam logic [11:0] REG_RD_ERR_COUNT = 12'h018;
  localparam logic [11:0] REG_WR_ERR_COUNT = 12'h01C;
  localparam logic [11:0] REG_RD_ERR_DEST = 12'h020;
  localparam logic [11:0] REG_BANK_HITS = 12'h040;
  localparam logic [11:0] REG_BANK_MISSES = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h4343_5501;
  localparam real RESET_NS = 40.0;          // minimum length of either reset
  localparam int HIT_LATENCY = 9;           // edges from acceptance to rsp_valid, hit without contention

  // CLOCKS AND RESETS
  real         period_ns = 1.2;
  real         pclk_ns = 10.0;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  bit          started = 1'b0;             // the first reset has been released

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.2;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  // DESIGN PORTS
  logic                   chk_valid = 1'b0;
  logic                   chk_ready;
  logic [23:0]            chk_dest = '0;
  logic [1:0]             chk_tc = '0;
  logic [15:0]            chk_demand = '0;
  logic [11:0]            chk_tag = '0;
  logic                   rsp_valid;
  logic [11:0]            rsp_tag;
  logic                   rsp_grant;
  logic                   rsp_error;
  logic                   ret_valid = 1'b0;
  logic                   ret_ready;
  logic [23:0]            ret_dest = '0;
  logic [1:0]             ret_tc = '0;
  logic [15:0]            ret_credit = '0;

  logic                   m_axi_arvalid;
  logic                   m_axi_arready;
  logic [39:0]            m_axi_araddr;
  logic [AXI_ID_BITS-1:0] m_axi_arid;
  logic                   m_axi_rvalid;
  logic                   m_axi_rready;
  logic [63:0]            m_axi_rdata;
  logic [1:0]             m_axi_rresp;
  logic [AXI_ID_BITS-1:0] m_axi_rid;
  logic                   m_axi_awvalid;
  logic                   m_axi_awready;
  logic [39:0]            m_axi_awaddr;
  logic                   m_axi_wvalid;
  logic                   m_axi_wready;
  logic [63:0]            m_axi_wdata;
  logic [7:0]             m_axi_wstrb;
  logic                   m_axi_wlast;
  logic                   m_axi_bvalid;
  logic                   m_axi_bready;
  logic [1:0]             m_axi_bresp;

  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  logic [10:0]            scan_out;
  logic                   test_mode = 1'b0;
  logic [31:0]            cycle = '0;

  ccu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out),
    .chk_valid     (chk_valid),
    .chk_ready     (chk_ready),
    .chk_dest      (chk_dest),
    .chk_tc        (chk_tc),
    .chk_demand    (chk_demand),
    .chk_tag       (chk_tag),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_grant     (rsp_grant),
    .rsp_error     (rsp_error),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_dest      (ret_dest),
    .ret_tc        (ret_tc),
    .ret_credit    (ret_credit),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rid     (m_axi_rid),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  ccu_axi_mem #(.ID_BITS(AXI_ID_BITS)) mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arid    (m_axi_arid),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rid     (m_axi_rid),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp)
  );

  ccu_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  ccu_ref_model model ();

  // BENCH STATE
  string       test_name = "workload";
  bit          trace = 1'b0;
  logic [63:0] rng = 64'h5DEECE66D;
  int          errors = 0;
  int          watchdog_cycles = 400000;
  logic [12:0] table_base = '0;

  op_t         chk_queue [$];
  op_t         ret_queue [$];
  op_t         chk_head;
  op_t         ret_head;
  bit          tag_busy [TAGS];
  int          next_tag = 0;

  // expected answers by tag
  bit          expect_valid [TAGS];
  logic [23:0] expect_dest [TAGS];
  bit          expect_grant [TAGS];
  bit          expect_error [TAGS];
  int          expect_cycle [TAGS];
  int          answered_at [TAGS];
  int          dest_order [int][$];       // waiting tags per destination, in acceptance order
  bit          poisoned [int];            // destinations whose read is made to fail
  int          outstanding = 0;

  // counters
  int          checks_accepted = 0;
  int          returns_accepted = 0;
  int          checks_lost = 0;
  int          returns_lost = 0;
  int          returns_dropped = 0;
  int          answers = 0;
  int          errors_answered = 0;
  int          latency_max = 0;
  int          answer_limit = 0;            // cycles from acceptance to answer, 0 for none
  int          reset_edges = 0;
  bit          ready_allowed = 1'b0;
  bit          idle_noise = 1'b0;           // random payload on chk_ and ret_ while their valid is low
  logic [63:0] noise_state = 64'hBB67AE8584CAA73B;
  bit          fickle = 1'b0;               // a stalled offer may be swapped for another waiting one
  bit          hold_offers = 1'b0;          // nothing offered, and a stalled offer withdrawn
  int          ret_stall_cycles = 0;        // cycles with ret_valid high and ret_ready low
  int          ret_stall_runs = 0;          // times ret_ready fell under a waiting return
  bit          ret_was_stalled = 1'b0;
  int          chk_stall_cycles = 0;        // cycles with chk_valid high and chk_ready low
  int          chk_stall_runs = 0;          // times chk_ready fell under a waiting check
  bit          chk_was_stalled = 1'b0;
  int          swaps = 0;                   // offers swapped while stalled

  // TABLE_BASE rule
  bit          table_in_use = 1'b0;         // a check or return accepted since the core reset
  bit          invalidate_running = 1'b0;   // invalidating clean started, end not yet seen in STATUS
  bit          invalidate_clears = 1'b0;    // no check or return accepted since it started

  // measurement window
  int          window_start = -1;
  int          window_end = -1;
  int          window_checks = 0;
  int          window_returns = 0;
  int          window_latency_max = 0;
  bit          window_tag [TAGS];

  initial begin
    foreach (tag_busy[i]) begin
      tag_busy[i] = 1'b0;
      expect_valid[i] = 1'b0;
      window_tag[i] = 1'b0;
      answered_at[i] = -1;
    end
    chk_head = '0;
    ret_head = '0;
  end

  // REPORTING
  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + mem.errors + apb.errors;
  endfunction

  function automatic void finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, axi %0d, apb %0d)", total_errors(), errors, mem.errors, apb.errors);
    end
    $finish;
  endfunction

  initial begin
    #1;
    wait (cycle >= watchdog_cycles || total_errors() > 60);
    if (total_errors() > 60) begin
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
    end else begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
    end
    $finish;
  end

  // RANDOM NUMBERS
  function automatic int random_below(input int limit);
    rng = xorshift(rng);
    return (limit <= 1) ? 0 : int'(rng[62:32] % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [14:0] random_tag();
    return 15'(random_below(32768));
  endfunction

  // MODEL SIDE OF ACCEPTANCE
  function automatic void ensure_known(input logic [23:0] dest);
    if (!model.known(dest)) model.load(dest, mem.peek(record_addr(table_base, dest)));
  endfunction

  function automatic void accept_return(input op_t op);
    if (reset_edges == 1 || reset_edges == 2) begin
      returns_lost++;
      return;
    end
    returns_accepted++;
    table_in_use = 1'b1;
    invalidate_clears = 1'b0;
    if (int'(cycle) >= window_start && int'(cycle) < window_end) window_returns++;
    ensure_known(op.dest);
    if (poisoned.exists(int'(op.dest))) begin
      returns_dropped++;
    end else begin
      model.apply_return(op.dest, op.tc, op.amount);
    end
  endfunction

  function automatic void accept_check(input op_t op);
    if (reset_edges == 1 || reset_edges == 2) begin
      checks_lost++;
      tag_busy[op.tag] = 1'b0;
      return;
    end
    if (expect_valid[op.tag]) fail($sformatf("bench reused tag %h", op.tag));
    checks_accepted++;
    table_in_use = 1'b1;
    invalidate_clears = 1'b0;
    ensure_known(op.dest);
    expect_valid[op.tag] = 1'b1;
    expect_dest[op.tag] = op.dest;
    expect_cycle[op.tag] = cycle;
    answered_at[op.tag] = -1;
    window_tag[op.tag] = int'(cycle) >= window_start && int'(cycle) < window_end;
    if (window_tag[op.tag]) window_checks++;
    if (poisoned.exists(int'(op.dest))) begin
      expect_grant[op.tag] = 1'b0;
      expect_error[op.tag] = 1'b1;
    end else begin
      expect_grant[op.tag] = model.apply_check(op.dest, op.tc, op.amount);
      expect_error[op.tag] = 1'b0;
    end
    dest_order[int'(op.dest)].push_back(int'(op.tag));
    outstanding++;
  endfunction

  function automatic void take_answer(input logic [11:0] tag, input bit grant, input bit error);
    int latency;
    logic [23:0] dest;
    if (grant && error) fail($sformatf("answer %h has both grant and error", tag));
    if (!expect_valid[tag]) begin
      fail($sformatf("answer with tag %h that no check is waiting for", tag));
      return;
    end
    dest = expect_dest[tag];
    if (dest_order[int'(dest)].size() == 0 || dest_order[int'(dest)][0] != int'(tag)) begin
      fail($sformatf("answer %h to destination %h overtakes an older check of it", tag, dest));
      foreach (dest_order[int'(dest)][i]) begin
        if (dest_order[int'(dest)][i] == int'(tag)) begin
          dest_order[int'(dest)].delete(i);
          break;
        end
      end
    end else begin
      dest_order[int'(dest)].delete(0);
    end
    if (grant != expect_grant[tag] || error != expect_error[tag]) begin
      fail($sformatf("answer %h to destination %h: grant %b error %b, expected grant %b error %b",
                     tag, dest, grant, error, expect_grant[tag], expect_error[tag]));
    end
    latency = cycle - expect_cycle[tag];
    if (latency > latency_max) latency_max = latency;
    if (window_tag[tag] && latency > window_latency_max) window_latency_max = latency;
    if (error) errors_answered++;
    answered_at[tag] = cycle;
    expect_valid[tag] = 1'b0;
    tag_busy[tag] = 1'b0;
    outstanding--;
    answers++;
  endfunction

  // Answers that were due when the core reset are forgotten with the model, since host memory
  // is all that the core keeps across its reset.
  function automatic void forget_after_reset();
    foreach (expect_valid[i]) begin
      if (expect_valid[i]) begin
        expect_valid[i] = 1'b0;
        tag_busy[i] = 1'b0;
      end
    end
    outstanding = 0;
    dest_order.delete();
    poisoned.delete();
    model.forget_all();
    table_in_use = 1'b0;
    invalidate_running = 1'b0;
    invalidate_clears = 1'b0;
  endfunction

  function automatic void check_write_backs();
    logic [39:0] addr;
    logic [63:0] data;
    logic [23:0] dest;
    while (mem.written_addr.size() > 0) begin
      addr = mem.written_addr.pop_front();
      data = mem.written_data.pop_front();
      dest = addr[26:3];
      if (!model.known(dest)) begin
        fail($sformatf("write back of %h, a record that was never read", addr));
      end else if (!model.match_write(dest, data)) begin
        if (model.unchanged_since_write(dest, data))
          fail($sformatf("write back of destination %h with no operation on it since it was last read or written", dest));
        else
          fail($sformatf("write back of destination %h carries %h, which the table never held (now %h)", dest, data, model.value(dest)));
      end
    end
  endfunction

  // PORT SIDE
  // Every handshake is taken at the clock edge from the values before it, and the next offer
  // is driven with nonblocking assignments.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges = reset_edges + 1;
    end else begin
      reset_edges = 0;
    end

    if (!started) begin
      ready_allowed = 1'b0;
    end else if (reset_edges >= 3) begin
      ready_allowed = 1'b0;
      if (chk_ready || ret_ready) fail($sformatf("ready high at edge %0d of the core reset", reset_edges));
    end else if (!ready_allowed && (chk_ready || ret_ready)) begin
      fail("ready high while the block is disabled");
    end

    if (ret_valid && !ret_ready && started && reset_edges == 0) begin
      if (!ret_was_stalled) ret_stall_runs++;
      ret_stall_cycles++;
    end
    ret_was_stalled = ret_valid && !ret_ready;
    if (chk_valid && !chk_ready && started && reset_edges == 0) begin
      if (!chk_was_stalled) chk_stall_runs++;
      chk_stall_cycles++;
    end
    chk_was_stalled = chk_valid && !chk_ready;
    if (ret_valid && ret_ready) accept_return(ret_head);
    if (chk_valid && chk_ready) accept_check(chk_head);
    if (trace && ret_valid && ret_ready) $display("trace %0d return %h class %0d credit %h", cycle, ret_head.dest, ret_head.tc, ret_head.amount);
    if (trace && chk_valid && chk_ready) $display("trace %0d check %h class %0d demand %h tag %h", cycle, chk_head.dest, chk_head.tc, chk_head.amount, chk_head.tag);
    if (trace && rsp_valid) $display("trace %0d answer tag %h grant %b error %b", cycle, rsp_tag, rsp_grant, rsp_error);

    if (rsp_valid && started) begin
      if (reset_edges >= 4) fail("answer while the core is in reset");
      else take_answer(rsp_tag, rsp_grant, rsp_error);
    end

    check_write_backs();
    if (reset_edges == 4) forget_after_reset();

    if (answer_limit > 0 && cycle[7:0] == 8'd0) begin
      foreach (expect_valid[i]) begin
        if (expect_valid[i] && int'(cycle) - expect_cycle[i] > answer_limit) begin
          fail($sformatf("check %h to %h accepted at %0d is not answered after %0d cycles", i, expect_dest[i], expect_cycle[i], answer_limit));
          expect_cycle[i] = int'(cycle);
        end
      end
    end

    // The interface asks for no stable offer while ready is low, so a stalled offer may be
    // withdrawn (hold_offers) or swapped for another waiting one (fickle).
    if (!chk_valid || chk_ready || hold_offers) begin
      if (hold_offers && chk_valid && !chk_ready) chk_queue.push_front(chk_head);
      if (!hold_offers && chk_queue.size() > 0 && chk_queue[0].not_before <= cycle + 1) begin
        chk_head = chk_queue.pop_front();
        chk_valid <= 1'b1;
        chk_dest <= chk_head.dest;
        chk_tc <= chk_head.tc;
        chk_demand <= chk_head.amount;
        chk_tag <= chk_head.tag;
      end else begin
        chk_valid <= 1'b0;
        if (idle_noise) begin
          noise_state = xorshift(noise_state);
          chk_dest <= noise_state[23:0];
          chk_tc <= noise_state[25:24];
          chk_demand <= noise_state[41:26];
          chk_tag <= noise_state[53:42];
        end
      end
    end else if (fickle && chk_queue.size() > 0 && random_below(2) == 0) begin : swap_check
      int pick;
      op_t other;
      pick = random_below(chk_queue.size());
      if (chk_queue[pick].not_before <= cycle + 1) begin
        other = chk_queue[pick];
        chk_queue[pick] = chk_head;
        chk_head = other;
        chk_dest <= chk_head.dest;
        chk_tc <= chk_head.tc;
        chk_demand <= chk_head.amount;
        chk_tag <= chk_head.tag;
        swaps++;
      end
    end
    if (!ret_valid || ret_ready || hold_offers) begin
      if (hold_offers && ret_valid && !ret_ready) ret_queue.push_front(ret_head);
      if (!hold_offers && ret_queue.size() > 0 && ret_queue[0].not_before <= cycle + 1) begin
        ret_head = ret_queue.pop_front();
        ret_valid <= 1'b1;
        ret_dest <= ret_head.dest;
        ret_tc <= ret_head.tc;
        ret_credit <= ret_head.amount;
      end else begin
        ret_valid <= 1'b0;
        if (idle_noise) begin
          noise_state = xorshift(noise_state);
          ret_dest <= noise_state[23:0];
          ret_tc <= noise_state[25:24];
          ret_credit <= noise_state[41:26];
        end
      end
    end else if (fickle && ret_queue.size() > 0 && random_below(2) == 0) begin : swap_return
      int pick;
      op_t other;
      pick = random_below(ret_queue.size());
      if (ret_queue[pick].not_before <= cycle + 1) begin
        other = ret_queue[pick];
        ret_queue[pick] = ret_head;
        ret_head = other;
        ret_dest <= ret_head.dest;
        ret_tc <= ret_head.tc;
        ret_credit <= ret_head.amount;
        swaps++;
      end
    end

    cycle <= cycle + 1;
  end

  // DR-6: the AXI valids must fall in the cycle in which rst_n falls, not at the next edge.
  always @(negedge rst_n) begin
    #(period_ns / 4.0);
    if (!rst_n && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid))
      fail("AXI valid still high a quarter cycle after rst_n fell");
  end

  // OFFERS
  function automatic logic [11:0] claim_tag();
    for (int i = 0; i < TAGS; i++) begin
      if (!tag_busy[next_tag]) begin
        tag_busy[next_tag] = 1'b1;
        return 12'(next_tag);
      end
      next_tag = (next_tag + 1) % TAGS;
    end
    fail("bench ran out of tags");
    return '0;
  endfunction

  task automatic offer_check(input logic [23:0] dest, input logic [1:0] tc, input logic [15:0] demand,
                             input int not_before = 0, output logic [11:0] tag);
    op_t op;
    while (chk_queue.size() >= QUEUE_DEPTH) @(posedge clk);
    op.dest = dest;
    op.tc = tc;
    op.amount = demand;
    op.tag = claim_tag();
    op.not_before = not_before;
    tag = op.tag;
    chk_queue.push_back(op);
  endtask

  task automatic check(input logic [23:0] dest, input logic [1:0] tc, input logic [15:0] demand, input int not_before = 0);
    logic [11:0] tag;
    offer_check(dest, tc, demand, not_before, tag);
  endtask

  task automatic give(input logic [23:0] dest, input logic [1:0] tc, input logic [15:0] credit, input int not_before = 0);
    op_t op;
    while (ret_queue.size() >= QUEUE_DEPTH) @(posedge clk);
    op.dest = dest;
    op.tc = tc;
    op.amount = credit;
    op.tag = '0;
    op.not_before = not_before;
    ret_queue.push_back(op);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(input logic [11:0] tag, input int limit = 20000);
    int start;
    start = cycle;
    while (!expect_valid[tag] && answered_at[tag] < 0) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("check %h not accepted after %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  // Waits until every offer is accepted and every check answered.
  task automatic drain(input int limit = 30000);
    int start;
    start = cycle;
    while (chk_queue.size() > 0 || ret_queue.size() > 0 || chk_valid || ret_valid || outstanding > 0) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("drain: %0d checks unanswered, %0d checks and %0d returns not accepted after %0d cycles",
                       outstanding, chk_queue.size() + (chk_valid ? 1 : 0), ret_queue.size() + (ret_valid ? 1 : 0), limit));
        return;
      end
    end
  endtask

  // REGISTER ACCESS
  // A TABLE_BASE write is refused from the first check or return accepted after the core reset
  // until an invalidating clean that started after the last one has ended. The bench sees that end
  // only in a STATUS read with CLEAN_BUSY clear, so before that read either outcome is taken.
  function automatic bit base_refused();
    return table_in_use && !(invalidate_running && invalidate_clears);
  endfunction

  function automatic bit base_undecided();
    return table_in_use && invalidate_running && invalidate_clears;
  endfunction

  function automatic void note_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                      input logic [31:0] read_data);
    if (write && addr[11:2] == REG_CMD[11:2] && data[1:0] == 2'b11) begin
      invalidate_running = 1'b1;
      invalidate_clears = 1'b1;
    end
    if (!write && addr[11:2] == REG_STATUS[11:2] && !read_data[2] && invalidate_running) begin
      if (invalidate_clears) table_in_use = 1'b0;
      invalidate_running = 1'b0;
    end
    if (write && addr[11:2] == REG_TABLE_BASE[11:2] && base_undecided()) begin
      table_in_use = 1'b0;
      invalidate_running = 1'b0;
    end
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit aborted;
    apb.access(write, addr, data, read_data, error, aborted);
    if (aborted) fail($sformatf("APB access to %h abandoned", addr));
    if (!aborted && !error) note_access(write, addr, data, read_data);
  endtask

  // TABLE_BASE writes are judged by the rule above, whatever the caller expects.
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit error_expected = 1'b0);
    logic [31:0] unused;
    bit error;
    bit either;
    either = 1'b0;
    if (addr[11:2] == REG_TABLE_BASE[11:2]) begin
      error_expected = base_refused();
      either = base_undecided();
    end
    reg_access(1'b1, addr, data, unused, error);
    if (error != error_expected && !either) fail($sformatf("write of %h to register %h: PSLVERR %b, expected %b", data, addr, error, error_expected));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    reg_access(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read of register %h failed with PSLVERR", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit = 400);
    logic [31:0] data;
    bit error;
    for (int i = 0; i < limit; i++) begin
      reg_access(1'b0, REG_STATUS, '0, data, error);
      if (!error && data[bit_index] == value) return;
    end
    fail($sformatf("STATUS bit %0d did not become %b", bit_index, value));
  endtask

  task automatic set_enable(input bit enable);
    if (enable) begin
      ready_allowed = 1'b1;
      reg_write(REG_CTRL, 32'h1);
    end else begin
      reg_write(REG_CTRL, 32'h0);
      wait_cycles(4);
      ready_allowed = 1'b0;
    end
  endtask

  // BRING-UP
  // Both resets fall after time 0, so that the asynchronous clears see an edge, and nothing is
  // judged before the first release because a netlist may start from any state.
  task automatic power_on();
    #(0.5);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 17.1);
    presetn = 1'b1;
    #(7.3);
    rst_n = 1'b1;
    started = 1'b1;
  endtask

  task automatic bring_up(input logic [12:0] base);
    wait_status(0, 1'b1);
    reg_write(REG_TABLE_BASE, {19'd0, base});
    table_base = base;
    mem.base = base;
    set_enable(1'b1);
  endtask

  task automatic wait_idle();
    drain();
    wait_status(1, 1'b1, 2000);
  endtask

  // Cleans with traffic stopped and compares host memory with the model.
  task automatic clean_and_compare(input bit invalidate);
    wait_idle();
    if (invalidate) set_enable(1'b0);
    reg_write(REG_CMD, invalidate ? 32'h3 : 32'h1);
    wait_status(2, 1'b0, 4000);
    if (mem.writes_waiting() != 0) fail("CLEAN_BUSY cleared before every write response");
    compare_memory(invalidate ? "clean and invalidate" : "clean");
    if (invalidate) set_enable(1'b1);
  endtask

  task automatic compare_memory(input string what);
    int dests [$];
    logic [63:0] stored;
    model.all_dests(dests);
    foreach (dests[i]) begin
      stored = mem.peek(record_addr(table_base, 24'(dests[i])));
      if (stored != model.value(24'(dests[i]))) begin
        fail($sformatf("after the %s, memory holds %h for destination %h, the model %h", what, stored, dests[i], model.value(24'(dests[i]))));
      end
    end
    $display("%s: %0d records compared with host memory", what, dests.size());
  endtask

  // DESTINATIONS
  function automatic logic [23:0] dest_in(input int bank, input int set);
    return dest_of(2'(bank), 7'(set), random_tag());
  endfunction

  // Destinations of one set with distinct tags.
  function automatic void fill_set(input int bank, input int set, input int count, ref logic [23:0] dests [$]);
    logic [14:0] tags [$];
    logic [14:0] tag;
    dests.delete();
    while (tags.size() < count) begin
      bit taken;
      tag = random_tag();
      taken = 1'b0;
      foreach (tags[i]) if (tags[i] == tag) taken = 1'b1;
      if (!taken) tags.push_back(tag);
    end
    foreach (tags[i]) dests.push_back(dest_of(2'(bank), 7'(set), tags[i]));
  endfunction

  // Touches each destination once and waits until all are cached.
  task automatic warm(ref logic [23:0] dests [$]);
    foreach (dests[i]) check(dests[i], 2'(random_below(4)), 16'h0);
    drain();
  endtask

  function automatic logic [15:0] counter(input logic [23:0] dest, input logic [1:0] tc);
    ensure_known(dest);
    return class_of(model.value(dest), tc);
  endfunction

  // Two checks that pin one counter: one over it that must be denied, one at it that is granted.
  task automatic probe(input logic [23:0] dest, input logic [1:0] tc);
    logic [15:0] value;
    value = counter(dest, tc);
    if (value != 16'hFFFF) check(dest, tc, value + 16'd1);
    check(dest, tc, value);
    give(dest, tc, value);
  endtask

  task automatic axi_settings(input int read_min, input int read_max, input int ready_pct, input bit shuffle);
    mem.read_latency_min = read_min;
    mem.read_latency_max = read_max;
    mem.ar_ready_pct = ready_pct;
    mem.aw_ready_pct = ready_pct;
    mem.w_ready_pct = ready_pct;
    mem.out_of_order = shuffle;
  endtask

  `include "ccu_tb_tests.svh"

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    mem.trace = trace;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = mix64(64'(seed) ^ 64'h0123_4567_89AB_CDEF);
    mem.seed = mix64(64'(seed) + 64'd77);
    mem.random_state = mix64(64'(seed) + 64'd99) | 64'd1;
    $display("test %s seed %0d clk %0.3f ns pclk %0.1f ns", test_name, seed, period_ns, pclk_ns);
    power_on();
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "spread":      test_spread();
      "directed":    test_directed();
      "order":       test_order();
      "axi_errors":  test_axi_errors();
      "apb":         test_apb();
      "saturate":    test_saturate();
      "full":        test_full();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "cases":       test_cases();
      "fenced_messages", "miss_queue_room", "victim_queue_room", "return_burst", "check_burst", "fill_burst",
      "full_fill_buffer", "idle_inputs", "clean_behind_fill":
                     test_alone(test_name);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (outstanding != 0) fail($sformatf("%0d checks never answered", outstanding));
    $display("checks %0d (granted %0d, denied %0d, errors %0d), returns %0d (saturated %0d, dropped %0d), answers %0d",
             checks_accepted, model.checks_granted, model.checks_denied, errors_answered, returns_accepted,
             model.returns_saturated, returns_dropped, answers);
    $display("longest answer %0d cycles; lost to the core reset: %0d checks, %0d returns; reads %0d (errors %0d), writes %0d (errors %0d), cycles %0d",
             latency_max, checks_lost, returns_lost, mem.reads_total, mem.read_errors_sent, mem.writes_total, mem.write_errors_sent, cycle);
    finish_run();
  end

endmodule
