  // TRAFFIC HELPERS
  logic [23:0] pool [$];                   // destinations of the random traffic
  logic [23:0] recent [4] = '{24'd0, 24'd0, 24'd0, 24'd0};
  bit          traffic_on = 1'b0;
  int          traffic_idle_pct = 0;
  int          traffic_local_pct = 30;     // share of picks among the last few destinations

  function automatic logic [23:0] pick();
    logic [23:0] dest;
    if (random_below(100) < traffic_local_pct && recent[0] != '0) begin
      dest = recent[random_below(4)];
    end else begin
      dest = pool[random_below(pool.size())];
    end
    recent[random_below(4)] = dest;
    return dest;
  endfunction

  function automatic logic [15:0] random_demand(input logic [23:0] dest, input logic [1:0] tc);
    logic [15:0] value;
    int choice;
    value = counter(dest, tc);
    choice = random_below(10);
    if (choice == 0) return 16'h0;
    if (choice == 1) return 16'hFFFF;
    if (choice < 6) return 16'(random_below(int'(value) + 1));
    if (value > 16'hFEFF) return 16'hFFFF;
    return value + 16'(random_between(1, 256));
  endfunction

  function automatic logic [15:0] random_credit();
    int choice;
    choice = random_below(20);
    if (choice == 0) return 16'h0;
    if (choice == 1) return 16'hFFFF - 16'(random_below(256));
    return 16'(random_below(1024));
  endfunction

  task automatic random_checks(input int count);
    logic [23:0] dest;
    logic [1:0] tc;
    for (int i = 0; i < count; i++) begin
      if (random_below(100) < traffic_idle_pct) wait_cycles(random_between(1, 4));
      dest = pick();
      tc = 2'(random_below(4));
      check(dest, tc, random_demand(dest, tc));
    end
  endtask

  task automatic random_returns(input int count);
    for (int i = 0; i < count; i++) begin
      if (random_below(100) < traffic_idle_pct) wait_cycles(random_between(1, 4));
      give(pick(), 2'(random_below(4)), random_credit());
    end
  endtask

  task automatic random_traffic(input int count);
    fork
      random_checks(count);
      random_returns(count);
    join
  endtask

  // Runs until traffic_on is cleared, for the reset tests.
  task automatic background_traffic();
    while (traffic_on) begin
      if (chk_queue.size() < 4) random_checks(1);
      if (ret_queue.size() < 4) random_returns(1);
      @(posedge clk);
    end
  endtask

  // Destinations in distinct sets, count per bank.
  task automatic spread_pool(input int per_bank, input int first_set);
    pool.delete();
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < per_bank; i++) pool.push_back(dest_in(b, (first_set + i) % 128));
    end
  endtask

  // Hot sets that hold more lines than ways, so fills keep evicting.
  task automatic crowded_pool(input int sets_per_bank, input int lines_per_set, input int first_set);
    logic [23:0] lines [$];
    pool.delete();
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < sets_per_bank; s++) begin
        fill_set(b, (first_set + s) % 128, lines_per_set, lines);
        foreach (lines[i]) pool.push_back(lines[i]);
      end
    end
  endtask

  task automatic wait_reads(input logic [23:0] dest, input int count, input int limit = 2000);
    int start;
    start = cycle;
    while (mem.reads_of(record_addr(table_base, dest)) < count) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("no read of destination %h after %0d cycles", dest, limit));
        return;
      end
    end
  endtask

  task automatic expect_reads(input logic [23:0] dest, input int count, input string what);
    int seen;
    seen = mem.reads_of(record_addr(table_base, dest));
    if (seen != count) fail($sformatf("%s: %0d reads of destination %h, expected %0d", what, seen, dest, count));
  endtask

  function automatic logic [39:0] addr_of(input logic [23:0] dest);
    return record_addr(table_base, dest);
  endfunction

  // Each line of the list is read once from the given place in the AR log on, and within a bank
  // in the order of the list.
  function automatic void expect_read_order(ref logic [23:0] lines [$], input int from, input string what);
    int position [int];
    int last [4];
    int seen;
    foreach (last[b]) last[b] = -1;
    foreach (lines[i]) position[int'(lines[i])] = i;
    seen = 0;
    for (int i = from; i < mem.read_order.size(); i++) begin
      logic [23:0] dest;
      int bank;
      dest = mem.read_order[i][26:3];
      if (!position.exists(int'(dest))) continue;
      bank = hash_bank(dest);
      if (position[int'(dest)] < last[bank])
        fail($sformatf("%s: read of %h in bank %0d passed the read of a line that missed after it", what, dest, bank));
      last[bank] = position[int'(dest)];
      seen++;
    end
    if (seen != lines.size()) fail($sformatf("%s: %0d reads for %0d lines", what, seen, lines.size()));
  endfunction

  // WORKLOAD
  // One check and one return every cycle, all hits, with the two streams two banks apart.
  logic [23:0] working [4][64];

  task automatic warm_working_set();
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 64; i++) working[b][i] = dest_in(b, 2 * i + random_below(2));
    end
    for (int i = 0; i < 64; i++) begin
      for (int b = 0; b < 4; b++) give(working[b][i], 2'(random_below(4)), 16'(random_below(1024)));
    end
    drain();
    wait_idle();
  endtask

  task automatic test_workload();
    int length;
    int start;
    int reads_before;
    real start_ns;
    real end_ns;
    mem.init_mask = 16'h3FFF;
    axi_settings(8, 24, 100, 1'b1);
    bring_up(13'(random_below(8192)));
    warm_working_set();
    reads_before = mem.reads_total;
    length = 4000;
    start = cycle + 40;
    window_start = start;
    window_end = start + length;
    fork
      for (int c = 0; c < length; c++) begin
        int b;
        b = c % 4;
        check(working[b][(c / 4) % 64], 2'(random_below(4)), 16'(random_below(2048)), start + c);
      end
      for (int c = 0; c < length; c++) begin
        int b;
        logic [23:0] dest;
        b = (c + 2) % 4;
        dest = (c >= 2 && random_below(2) == 0) ? working[b][((c - 2) / 4) % 64] : working[b][random_below(64)];
        give(dest, 2'(random_below(4)), 16'(random_below(1024)), start + c);
      end
      begin
        wait (int'(cycle) >= start);
        start_ns = $realtime;
        wait (int'(cycle) >= start + length);
        end_ns = $realtime;
      end
    join
    drain();
    if (mem.reads_total != reads_before) fail($sformatf("%0d reads in the all-hit window", mem.reads_total - reads_before));
    $display("FIGURE check_rate %0.4f", real'(window_checks) / real'(length));
    $display("FIGURE return_rate %0.4f", real'(window_returns) / real'(length));
    // Latency counts edges from the accepting edge to the edge that samples rsp_valid high.
    $display("FIGURE hit_latency_max %0d", window_latency_max);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    for (int b = 0; b < 4; b++) begin
      reg_expect(REG_BANK_MISSES + 12'(8 * b), 32'd64);
      reg_expect(REG_BANK_HITS + 12'(8 * b), 32'(length / 2));
    end
    clean_and_compare(1'b0);
  endtask

  // SPREAD
  // Independent bank choice on both streams, so a check and a return meet in one bank in a
  // quarter of the cycles.
  task automatic test_spread();
    int length;
    int start;
    logic [23:0] last_check;
    mem.init_mask = 16'h3FFF;
    axi_settings(8, 24, 100, 1'b1);
    bring_up(13'(random_below(8192)));
    warm_working_set();
    length = 3000;
    start = cycle + 40;
    window_start = start;
    window_end = start + length;
    last_check = working[0][0];
    for (int c = 0; c < length; c++) begin
      logic [23:0] check_dest;
      logic [23:0] return_dest;
      int choice;
      choice = random_below(8);
      check_dest = (choice == 0) ? last_check : working[random_below(4)][random_below(64)];
      return_dest = (choice == 1) ? check_dest : working[random_below(4)][random_below(64)];
      check(check_dest, 2'(random_below(4)), 16'(random_below(2048)), start + c);
      give(return_dest, 2'(random_below(4)), 16'(random_below(1024)), start + c);
      last_check = check_dest;
    end
    drain();
    $display("FIGURE spread_check_rate %0.4f", real'(window_checks) / real'(length));
    $display("FIGURE spread_return_rate %0.4f", real'(window_returns) / real'(length));
    $display("FIGURE spread_latency_max %0d", window_latency_max);
    if (real'(window_checks) < 0.99 * length) fail($sformatf("check rate %0.4f under 0.99", real'(window_checks) / real'(length)));
    if (real'(window_returns) < 0.99 * length) fail($sformatf("return rate %0.4f under 0.99", real'(window_returns) / real'(length)));
    clean_and_compare(1'b0);

    $display("spread: return burst");
    case_return_burst();
    $display("spread: check burst");
    case_check_burst();
    $display("spread: fill burst");
    case_fill_burst();
    $display("spread: full fill buffer");
    case_full_fill_buffer(1);
    case_full_fill_buffer(3);
    $display("spread: idle inputs");
    case_idle_inputs();
    clean_and_compare(1'b0);
  endtask

  // INPUTS AT FULL RATE
  // Returns are offered in every cycle while bank 2 is stalled by 32 held misses, so its input
  // buffer and then the held-return queue fill and ret_ready falls. The held reads are then
  // released one at a time, so ret_ready rises and falls again inside the burst. Idle cycles of
  // both input ports carry random payload.
  task automatic case_return_burst();
    logic [23:0] lines [4][16];
    logic [23:0] stalled [$];
    int length;
    int start;
    int accepted;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) lines[b][i] = dest_in(b, 90 + i);
    end
    foreach (lines[b, i]) check(lines[b][i], 2'b00, 16'h0);
    drain();

    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      stalled.push_back(dest_in(2, i));
      mem.hold(addr_of(stalled[i]));
      check(stalled[i], 2'(i), 16'h1);
    end
    wait_offers();
    foreach (stalled[i]) wait_reads(stalled[i], 1);

    idle_noise = 1'b1;
    ret_stall_cycles = 0;
    ret_stall_runs = 0;
    accepted = returns_accepted;
    length = 1200;
    start = cycle + 5;
    fork
      for (int i = 0; i < length; i++) begin
        int bank;
        bank = (random_below(100) < 40) ? 2 : random_below(4);
        give(lines[bank][random_below(16)], 2'(random_below(4)), 16'(random_between(1, 999)), start + i);
      end
      begin
        wait_cycles(400);
        foreach (stalled[i]) begin
          mem.release_read(addr_of(stalled[i]), cycle);
          wait_cycles((i < 16) ? 24 : 4);
        end
      end
    join
    drain();
    idle_noise = 1'b0;
    $display("return burst: %0d returns, ret_ready low under a return %0d times for %0d cycles",
             returns_accepted - accepted, ret_stall_runs, ret_stall_cycles);
    if (ret_stall_runs < 4) fail($sformatf("return burst: ret_ready fell only %0d times", ret_stall_runs));
    clean_and_compare(1'b0);
  endtask

  // Checks are offered in every cycle, 40 percent of them into bank 1, which 32 held misses stall.
  // Its input buffer fills, the check in the ingress register waits for a credit, the next one
  // takes the skid entry and chk_ready falls. The held reads are then released one at a time, so
  // chk_ready rises and falls again inside the burst. Returns to the same lines come in every
  // cycle, and while a port is stalled its offer is swapped for another waiting one at random.
  // Every answer is checked against the model as it comes, and memory is compared at the end.
  task automatic case_check_burst();
    logic [23:0] lines [4][16];
    logic [23:0] stalled [$];
    int length;
    int start;
    int accepted;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) lines[b][i] = dest_in(b, 70 + i);
    end
    foreach (lines[b, i]) check(lines[b][i], 2'b00, 16'h0);
    drain();

    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      stalled.push_back(dest_in(1, 32 + i));
      mem.hold(addr_of(stalled[i]));
      check(stalled[i], 2'(i), 16'h1);
    end
    wait_offers();
    foreach (stalled[i]) wait_reads(stalled[i], 1);

    idle_noise = 1'b1;
    fickle = 1'b1;
    chk_stall_cycles = 0;
    chk_stall_runs = 0;
    swaps = 0;
    accepted = checks_accepted;
    length = 1000;
    start = cycle + 5;
    fork
      for (int i = 0; i < length; i++) begin
        logic [23:0] dest;
        logic [1:0] tc;
        int bank;
        bank = (random_below(100) < 40) ? 1 : random_below(4);
        dest = lines[bank][random_below(16)];
        tc = 2'(random_below(4));
        check(dest, tc, random_demand(dest, tc), start + i);
      end
      for (int i = 0; i < length; i++) begin
        give(lines[random_below(4)][random_below(16)], 2'(random_below(4)), 16'(random_between(1, 999)), start + i);
      end
      begin
        wait_cycles(300);
        foreach (stalled[i]) begin
          mem.release_read(addr_of(stalled[i]), cycle);
          wait_cycles((i < 16) ? 24 : 4);
        end
      end
    join
    drain();
    idle_noise = 1'b0;
    fickle = 1'b0;
    $display("check burst: %0d checks, chk_ready low under a check %0d times for %0d cycles, %0d offers swapped",
             checks_accepted - accepted, chk_stall_runs, chk_stall_cycles, swaps);
    if (chk_stall_runs < 4) fail($sformatf("check burst: chk_ready fell only %0d times", chk_stall_runs));
    if (swaps == 0) fail("check burst: no stalled offer was swapped");
    clean_and_compare(1'b0);
  endtask

  // Two of every three cold lines are in bank 1, and their reads are released together, so read
  // data comes in every cycle and bank 1 runs out of fill credits with beats still arriving.
  // Every line has its own counters in memory and a check waiting on it. Idle cycles of R carry
  // random payload.
  task automatic case_fill_burst();
    logic [23:0] cold [$];
    int stalls;
    axi_settings(4, 4, 100, 1'b0);
    for (int round = 0; round < 2; round++) begin
      cold.delete();
      for (int i = 0; i < 45; i++) begin
        int others [3] = '{0, 2, 3};
        int bank;
        bank = (i % 3 == 2) ? others[(i / 3) % 3] : 1;
        cold.push_back(dest_in(bank, 2 * i + round));
        mem.poke(addr_of(cold[i]), {16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536))});
        mem.hold(addr_of(cold[i]));
      end
      foreach (cold[i]) check(cold[i], 2'(i), counter(cold[i], 2'(i)) - 16'(round));
      wait_offers();
      foreach (cold[i]) wait_reads(cold[i], 1);
      wait_cycles(20);

      mem.idle_noise = 1'b1;
      stalls = mem.r_stall_cycles;
      foreach (cold[i]) mem.release_read(addr_of(cold[i]), cycle + 1);
      drain();
      mem.idle_noise = 1'b0;
      $display("fill burst %0d: R held %0d cycles", round, mem.r_stall_cycles - stalls);
      if (mem.r_stall_cycles - stalls < 10) fail($sformatf("fill burst: R was held only %0d cycles", mem.r_stall_cycles - stalls));
      foreach (cold[i]) begin
        expect_reads(cold[i], 1, "fill burst");
        for (int tc = 0; tc < 4; tc++) probe(cold[i], 2'(tc));
      end
      drain();
    end
    axi_settings(8, 24, 100, 1'b1);
  endtask

  // A fill whose line has 24 waiting operations holds B0 of its bank with their replays, and
  // three more fills of that bank follow it at once, so one waits at B0 and two fill the bank's
  // fill buffer. Read data for 12 lines of the other banks follows in every cycle, so the fill
  // lane's data changes in every cycle while that buffer is full and the bank's fill_valid is
  // low. A fifth fill of the bank then finds no fill credit at the R port, and the beats behind it
  // take the skid entry and hold R. Every line has its own counters in memory, and every class is
  // probed after the fills.
  task automatic case_full_fill_buffer(input int bank);
    logic [23:0] busy;
    logic [23:0] queued [$];
    logic [23:0] others [$];
    logic [23:0] late [$];
    logic [23:0] lines [$];
    int stalls;
    int start;
    axi_settings(4, 4, 100, 1'b0);
    busy = dest_in(bank, 10);
    for (int i = 0; i < 4; i++) queued.push_back(dest_in(bank, 11 + i));
    for (int i = 0; i < 12; i++) others.push_back(dest_in((bank + 1 + i % 3) % 4, 20 + i));
    for (int i = 0; i < 6; i++) late.push_back(dest_in((bank + 1 + i % 3) % 4, 40 + i));
    lines = {busy, queued, others, late};
    foreach (lines[i]) begin
      mem.poke(addr_of(lines[i]), {16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536))});
      mem.hold(addr_of(lines[i]));
    end

    // waiting operations, the busy line's first
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 2) give(busy, 2'(i), 16'(random_between(1, 999)));
      else check(busy, 2'(i), random_demand(busy, 2'(i)));
    end
    foreach (queued[i]) check(queued[i], 2'(i), counter(queued[i], 2'(i)));
    foreach (others[i]) check(others[i], 2'(i), counter(others[i], 2'(i)));
    foreach (late[i]) check(late[i], 2'(i), counter(late[i], 2'(i)));
    wait_offers();
    foreach (lines[i]) wait_reads(lines[i], 1);
    wait_cycles(20);

    mem.idle_noise = 1'b1;
    stalls = mem.r_stall_cycles;
    start = cycle + 2;
    mem.release_read(addr_of(busy), start);
    for (int i = 0; i < 3; i++) mem.release_read(addr_of(queued[i]), start);
    foreach (others[i]) mem.release_read(addr_of(others[i]), start + 4);
    mem.release_read(addr_of(queued[3]), start + 18);
    foreach (late[i]) mem.release_read(addr_of(late[i]), start + 18);
    drain();
    mem.idle_noise = 1'b0;
    $display("full fill buffer in bank %0d: R held %0d cycles", bank, mem.r_stall_cycles - stalls);
    if (mem.r_stall_cycles - stalls < 5) fail($sformatf("full fill buffer: R was held only %0d cycles", mem.r_stall_cycles - stalls));
    foreach (lines[i]) begin
      expect_reads(lines[i], 1, "full fill buffer");
      for (int tc = 0; tc < 4; tc++) probe(lines[i], 2'(tc));
    end
    drain();
    axi_settings(8, 24, 100, 1'b1);
  endtask

  // IDLE INPUTS
  int producers_done = 0;

  // Every data input of the check, return, R and B ports takes a new random value in each cycle in
  // which its valid is low. With nothing offered for 400 cycles the block must stay idle: no
  // answer, no AXI request and no register changed. Then the check and return ports are stalled
  // with their skid entries full, by checks and returns to bank 3 while 32 held misses stall it,
  // and the stalled offers are withdrawn for 200 cycles. The R port is stalled the same way, by
  // beats for bank 1 while a long replay stream holds its fill buffer full, with no beat left to
  // offer. Last, random traffic with idle cycles between offers runs while bank 3 is stalled by
  // held misses that are released one at a time.
  task automatic case_idle_inputs();
    logic [11:0] addrs [12] = '{REG_STATUS, REG_RD_ERR_COUNT, REG_WR_ERR_COUNT, REG_RD_ERR_DEST,
                                REG_BANK_HITS, REG_BANK_HITS + 12'h8, REG_BANK_HITS + 12'h10, REG_BANK_HITS + 12'h18,
                                REG_BANK_MISSES, REG_BANK_MISSES + 12'h8, REG_BANK_MISSES + 12'h10, REG_BANK_MISSES + 12'h18};
    logic [31:0] saved [12];
    logic [31:0] value;
    logic [23:0] lines [$];
    logic [23:0] stalled [$];
    logic [23:0] busy;
    logic [23:0] queued [$];
    int reads;
    int writes;
    int answered;
    int idle_full;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) lines.push_back(dest_in(b, 110 + i));
    end
    foreach (lines[i]) give(lines[i], 2'(i), 16'h21);
    wait_idle();

    // nothing offered
    foreach (addrs[i]) reg_read(addrs[i], saved[i]);
    reads = mem.reads_total;
    writes = mem.writes_total;
    answered = answers;
    idle_noise = 1'b1;
    mem.idle_noise = 1'b1;
    wait_cycles(400);
    if (mem.reads_total != reads || mem.writes_total != writes)
      fail($sformatf("idle inputs: %0d reads and %0d writes with every valid low", mem.reads_total - reads, mem.writes_total - writes));
    if (answers != answered) fail($sformatf("idle inputs: %0d answers with chk_valid low", answers - answered));
    foreach (addrs[i]) begin
      reg_read(addrs[i], value);
      if (value != saved[i]) fail($sformatf("idle inputs: register %h went from %h to %h with every valid low", addrs[i], saved[i], value));
    end

    // check and return skid entries full, offers withdrawn
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      stalled.push_back(dest_in(3, 40 + i));
      mem.hold(addr_of(stalled[i]));
      check(stalled[i], 2'(i), 16'h1);
    end
    wait_offers();
    foreach (stalled[i]) wait_reads(stalled[i], 1);
    // More offers than the stalled bank takes, so the producers finish only after the release.
    producers_done = 0;
    fork
      begin
        for (int i = 0; i < 24; i++) check(lines[24 + i % 8], 2'(i), 16'(random_below(64)));
        producers_done++;
      end
      begin
        for (int i = 0; i < 160; i++) give(lines[24 + i % 8], 2'(i), 16'(random_between(1, 99)));
        producers_done++;
      end
    join_none
    for (int i = 0; i < 600 && !(chk_valid && !chk_ready && ret_valid && !ret_ready); i++) @(posedge clk);
    hold_offers = 1'b1;
    wait_cycles(2);
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (chk_ready || ret_ready) begin
        fail("idle inputs: the check and return ports were not both stalled when their offers were withdrawn");
        break;
      end
    end
    hold_offers = 1'b0;
    foreach (stalled[i]) begin
      mem.release_read(addr_of(stalled[i]), cycle);
      wait_cycles(6);
    end
    wait (producers_done == 2);
    drain();

    // R skid entry full, no beat offered
    axi_settings(4, 4, 100, 1'b0);
    busy = dest_in(1, 30);
    for (int i = 0; i < 5; i++) queued.push_back(dest_in(1, 31 + i));
    mem.hold(addr_of(busy));
    foreach (queued[i]) mem.hold(addr_of(queued[i]));
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 2) give(busy, 2'(i), 16'(random_between(1, 99)));
      else check(busy, 2'(i), 16'(random_below(64)));
    end
    foreach (queued[i]) check(queued[i], 2'(i), 16'(random_below(64)));
    wait_offers();
    wait_reads(busy, 1);
    foreach (queued[i]) wait_reads(queued[i], 1);
    wait_cycles(20);
    mem.release_read(addr_of(busy), cycle);
    foreach (queued[i]) mem.release_read(addr_of(queued[i]), cycle);
    idle_full = 0;
    for (int i = 0; i < 80; i++) begin
      @(posedge clk);
      if (!m_axi_rready && !m_axi_rvalid) idle_full++;
    end
    if (idle_full == 0) fail("idle inputs: the R port never idled with RREADY low");
    drain();
    axi_settings(4, 20, 100, 1'b1);

    // idle cycles between offers, bank 3 stalled
    stalled.delete();
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      stalled.push_back(dest_in(3, 80 + i));
      mem.hold(addr_of(stalled[i]));
      check(stalled[i], 2'(i), 16'h1);
    end
    pool = lines;
    traffic_idle_pct = 50;
    mem.r_gap_pct = 50;
    mem.write_latency_min = 1;
    mem.write_latency_max = 12;
    fork
      random_traffic(600);
      begin
        wait_cycles(200);
        foreach (stalled[i]) begin
          mem.release_read(addr_of(stalled[i]), cycle);
          wait_cycles(6);
        end
      end
    join
    drain();
    foreach (lines[i]) for (int tc = 0; tc < 4; tc++) probe(lines[i], 2'(tc));
    foreach (stalled[i]) probe(stalled[i], 2'(i));
    probe(busy, 2'b00);
    drain();
    $display("idle inputs: R idle with RREADY low for %0d cycles", idle_full);
    idle_noise = 1'b0;
    mem.idle_noise = 1'b0;
    mem.r_gap_pct = 0;
    mem.write_latency_min = 2;
    mem.write_latency_max = 2;
    traffic_idle_pct = 0;
    clean_and_compare(1'b0);
  endtask

  // RANDOM
  task automatic test_random();
    mem.init_mask = 16'h3FFF;
    axi_settings(2, 60, 70, 1'b1);
    mem.r_gap_pct = 20;
    mem.write_latency_min = 1;
    mem.write_latency_max = 30;
    bring_up(13'(random_below(8192)));
    answer_limit = 5000;
    crowded_pool(3, 7, random_below(128));
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) pool.push_back(dest_in(b, random_below(128)));
    end
    traffic_idle_pct = 30;
    fork
      random_traffic(3000);
      begin
        wait_cycles(1500);
        reg_write(REG_CMD, 32'h1);
      end
    join
    clean_and_compare(1'b0);
    random_traffic(1000);
    clean_and_compare(1'b1);
    begin
      int reads [16];
      for (int i = 0; i < 16; i++) reads[i] = mem.reads_of(addr_of(pool[i]));
      for (int i = 0; i < 16; i++) check(pool[i], 2'(i), 16'h1);
      drain();
      for (int i = 0; i < 16; i++) begin
        if (mem.reads_of(addr_of(pool[i])) != reads[i] + 1)
          fail($sformatf("destination %h read %0d times after clean and invalidate", pool[i], mem.reads_of(addr_of(pool[i])) - reads[i]));
      end
    end
    random_traffic(500);
    clean_and_compare(1'b0);
  endtask

  // DIRECTED CASES
  // DR-2: hits on every way of a full set while a fill for that set arrives, swept over the
  // cycle in which the read data is given.
  task automatic case_hit_then_fill();
    logic [23:0] lines [$];
    int start;
    for (int offset = -6; offset <= 10; offset++) begin
      int bank;
      bank = (offset + 6) % 4;
      fill_set(bank, offset + 6, 5, lines);
      for (int i = 0; i < 4; i++) begin
        give(lines[i], 2'(i), 16'h10 + 16'(i));
        check(lines[i], 2'(i), 16'h0);
      end
      drain();
      mem.hold(addr_of(lines[4]));
      give(lines[4], 2'b00, 16'h1);
      wait_reads(lines[4], 1);
      start = cycle + 20;
      mem.release_read(addr_of(lines[4]), start + offset);
      for (int i = 0; i < 4; i++) give(lines[i], 2'(i), 16'h100, start + i);
      for (int i = 0; i < 4; i++) check(lines[3 - i], 2'(i), 16'h1, start + 4 + i);
      drain();
      foreach (lines[i]) probe(lines[i], 2'(i));
      drain();
    end
  endtask

  // DR-2: two fills into one set, with free ways and with a full set.
  task automatic case_two_fills();
    logic [23:0] lines [$];
    int start;
    int resident;
    for (int gap = 0; gap < 6; gap++) begin
      for (int full = 0; full < 2; full++) begin
        int bank;
        bank = gap % 4;
        resident = full ? 4 : 2;
        fill_set(bank, 20 + 2 * gap + full, resident + 2, lines);
        for (int i = 0; i < resident; i++) begin
          give(lines[i], 2'(i), 16'h20);
          check(lines[i], 2'(i), 16'h0);
        end
        drain();
        mem.hold(addr_of(lines[resident]));
        mem.hold(addr_of(lines[resident + 1]));
        give(lines[resident], 2'b01, 16'h3);
        give(lines[resident + 1], 2'b10, 16'h5);
        wait_reads(lines[resident], 1);
        wait_reads(lines[resident + 1], 1);
        start = cycle + 10;
        mem.release_read(addr_of(lines[resident]), start);
        mem.release_read(addr_of(lines[resident + 1]), start + gap);
        for (int i = 0; i < resident; i++) give(lines[i], 2'(i), 16'h40, start + i);
        drain();
        foreach (lines[i]) probe(lines[i], 2'(i));
        drain();
      end
    end
  endtask

  // DR-2: clean steps among hits on dirty lines, then a clean with traffic stopped.
  bit clean_running = 1'b0;

  task automatic case_clean_behind_hits();
    logic [23:0] lines [$];
    logic [31:0] status;
    crowded_pool(16, 4, 40);
    foreach (pool[i]) give(pool[i], 2'(i), 16'h7);
    for (int i = 0; i < pool.size(); i += 8) check(pool[i], 2'b00, 16'h0);
    drain();
    for (int round = 0; round < 2; round++) begin
      clean_running = 1'b1;
      fork
        begin
          reg_write(REG_CMD, 32'h1);
          reg_read(REG_STATUS, status);
          if (!status[2]) fail("CLEAN_BUSY clear right after a clean was started");
          wait_status(2, 1'b0, 4000);
          clean_running = 1'b0;
        end
        while (clean_running) begin
          give(pool[random_below(pool.size())], 2'(random_below(4)), 16'(random_below(16)));
          check(pool[random_below(pool.size())], 2'(random_below(4)), 16'(random_below(8)));
          @(posedge clk);
        end
      join
      drain();
      clean_and_compare(1'b0);
    end
  endtask

  // DR-4: checks on one cold destination every cycle across its miss, fill and replays.
  task automatic case_stream_on_cold_line();
    int delays [5] = '{1, 4, 8, 16, 30};
    logic [23:0] dest;
    int start;
    foreach (delays[k]) begin
      dest = dest_in(k % 4, 60 + k);
      mem.hold(addr_of(dest));
      start = cycle + 5;
      fork
        for (int i = 0; i < 48; i++) begin
          check(dest, 2'(i % 4), 16'(random_below(64)), start + i);
          if (i % 3 == 0) give(dest, 2'(i % 4), 16'd20, start + i);
        end
        begin
          wait_reads(dest, 1);
          mem.release_read(addr_of(dest), cycle + delays[k]);
        end
      join
      drain();
      expect_reads(dest, 1, "DR-4 stream on a cold line");
    end
  endtask

  // DR-5: two to four back-to-back operations on a cold destination send one read.
  task automatic case_back_to_back_misses();
    logic [23:0] dest;
    int start;
    for (int count = 2; count <= 4; count++) begin
      for (int b = 0; b < 4; b++) begin
        for (int mixed = 0; mixed < 2; mixed++) begin
          dest = dest_in(b, 70 + 2 * count + mixed);
          start = cycle + 5;
          for (int i = 0; i < count; i++) begin
            if (mixed && i % 2 == 1) give(dest, 2'(i), 16'd9, start + i);
            else check(dest, 2'(i), 16'(random_below(2048)), start + i);
          end
          drain();
          wait_cycles(20);
          expect_reads(dest, 1, $sformatf("DR-5 %0d back-to-back operations", count));
        end
      end
    end
  endtask

  // DR-7: a clean of sets with four dirty ways each while the write channel is held.
  task automatic case_clean_full_victims();
    logic [31:0] status;
    crowded_pool(20, 4, 80);
    foreach (pool[i]) give(pool[i], 2'(i), 16'h30);
    for (int i = 0; i < pool.size(); i += 4) check(pool[i], 2'b00, 16'h0);
    drain();
    wait_idle();
    mem.block_aw = 1'b1;
    reg_write(REG_CMD, 32'h1);
    wait_cycles(1500);
    reg_read(REG_STATUS, status);
    if (!status[2]) fail("clean finished while the write channel was held");
    mem.block_aw = 1'b0;
    wait_status(2, 1'b0, 4000);
    compare_memory("clean with the write channel held");
  endtask

  // DR-8: dirty evictions from every bank, each write back checked against the model.
  task automatic case_evictions_all_banks();
    int written_before [4];
    foreach (written_before[b]) written_before[b] = mem.writes_per_bank[b];
    crowded_pool(2, 10, 100);
    mem.aw_ready_pct = 50;
    mem.w_ready_pct = 40;
    mem.write_latency_max = 40;
    traffic_idle_pct = 0;
    random_traffic(1200);
    drain();
    axi_settings(4, 20, 100, 1'b1);
    mem.write_latency_max = 8;
    for (int b = 0; b < 4; b++) begin
      if (mem.writes_per_bank[b] - written_before[b] < 10)
        fail($sformatf("bank %0d wrote back only %0d victims", b, mem.writes_per_bank[b] - written_before[b]));
    end
  endtask

  // A return to one class and a check of another class of the same record, a few cycles
  // apart, where the check reads the data word on the edge of the return's write.
  task automatic case_class_collision();
    logic [23:0] dest;
    int start;
    for (int gap = 1; gap <= 6; gap++) begin
      for (int order = 0; order < 3; order++) begin
        dest = dest_in(gap % 4, 104 + 2 * gap + (order % 2));
        mem.poke(addr_of(dest), {16'h0042, 16'h0777, 16'h9000, 16'h1234});
        check(dest, 2'b11, 16'h0);
        drain();
        start = cycle + 5;
        case (order)
          0: begin
            give(dest, 2'b00, 16'h0011, start);
            check(dest, 2'b01, 16'h9000, start + gap);
          end
          1: begin
            check(dest, 2'b01, 16'h9000, start);
            give(dest, 2'b00, 16'h0011, start + gap);
          end
          default: begin
            give(dest, 2'b01, 16'h0011, start);
            check(dest, 2'b01, 16'h9011, start + gap);
          end
        endcase
        drain();
        for (int tc = 0; tc < 4; tc++) probe(dest, 2'(tc));
        drain();
      end
    end
  endtask

  // Dirty evictions followed at once by misses on the evicted records, with slow write
  // responses, so every read must wait for its own write back.
  task automatic case_miss_after_eviction();
    logic [23:0] lines [$];
    int start;
    int writes_before;
    for (int b = 0; b < 4; b++) begin
      fill_set(b, 116 + b, 8, lines);
      for (int i = 0; i < 4; i++) begin
        give(lines[i], 2'(i), 16'h100);
        check(lines[i], 2'b00, 16'h0);
      end
      drain();
      mem.write_latency_min = 30;
      mem.write_latency_max = 50;
      writes_before = mem.writes_total;
      start = cycle + 5;
      for (int i = 4; i < 8; i++) check(lines[i], 2'b00, 16'h0, start + i);
      for (int i = 0; i < 300 && mem.writes_total < writes_before + 4; i++) @(posedge clk);
      for (int i = 0; i < 4; i++) check(lines[i], 2'(i), counter(lines[i], 2'(i)));
      drain();
      mem.write_latency_min = 2;
      mem.write_latency_max = 8;
      foreach (lines[i]) probe(lines[i], 2'(i));
      drain();
    end
  endtask

  // A fill that waits for its set at the issue stage while checks to another line of that set
  // arrive every cycle.
  task automatic case_fill_not_starved();
    logic [23:0] lines [$];
    logic [11:0] tag;
    int start;
    int release_cycle;
    for (int b = 0; b < 4; b++) begin
      fill_set(b, 120 + b, 5, lines);
      for (int i = 0; i < 4; i++) check(lines[i], 2'b00, 16'h0);
      drain();
      mem.hold(addr_of(lines[4]));
      offer_check(lines[4], 2'b00, 16'h0, 0, tag);
      wait_reads(lines[4], 1);
      start = cycle + 5;
      release_cycle = start + 20;
      mem.release_read(addr_of(lines[4]), release_cycle);
      fork
        for (int i = 0; i < 200; i++) check(lines[0], 2'(i), 16'h0, start + i);
        begin
          wait (answered_at[tag] >= 0 || int'(cycle) > release_cycle + 400);
          if (answered_at[tag] < 0 || answered_at[tag] - release_cycle > 100)
            fail($sformatf("fill in bank %0d answered %0d cycles after its read data", b, answered_at[tag] - release_cycle));
        end
      join
      drain();
    end
  endtask

  // Four cold lines of one set, each with waiting operations, filled together, and a fifth line
  // of the set whose fill must not take a way whose line still has waiting operations.
  task automatic case_fill_with_busy_ways();
    logic [23:0] lines [$];
    int start;
    for (int delay = 0; delay < 8; delay++) begin
      fill_set(delay % 4, 124 + delay / 4, 5, lines);
      foreach (lines[i]) mem.hold(addr_of(lines[i]));
      start = cycle + 5;
      for (int round = 0; round < 3; round++) begin
        foreach (lines[i]) begin
          if (round < 2 || i < 4) check(lines[i], 2'(round), 16'(random_below(32)), start + 5 * round + i);
        end
      end
      foreach (lines[i]) wait_reads(lines[i], 1);
      start = cycle + 5;
      for (int i = 0; i < 4; i++) mem.release_read(addr_of(lines[i]), start);
      mem.release_read(addr_of(lines[4]), start + delay);
      drain();
      foreach (lines[i]) probe(lines[i], 2'(i));
      drain();
    end
  endtask

  // REUSED ENTRIES
  // Waits until every queued offer has been accepted, without waiting for answers.
  task automatic wait_offers(input int limit = 4000);
    int start;
    start = cycle;
    while (chk_queue.size() > 0 || ret_queue.size() > 0 || chk_valid || ret_valid) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("offers not accepted after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Parks a number of checks behind one held miss, so that the bank's lowest entries stay
  // taken until the line is released.
  task automatic occupy_entries(input logic [23:0] filler, input int count);
    int reads;
    reads = mem.reads_of(addr_of(filler));
    mem.hold(addr_of(filler));
    for (int i = 0; i < count; i++) check(filler, 2'(i), 16'(random_below(64)));
    wait_offers();
    wait_reads(filler, reads + 1);
    wait_cycles(30);
  endtask

  // One fill readies entries whose age order differs from their index order. The entry of
  // an early line is freed and taken again by a younger operation on the target line, while a
  // third line waits for a read that fails.
  task automatic case_reused_entries(input int bank, input int first_set, input bit with_error, input int lag);
    logic [23:0] filler;
    logic [23:0] early;
    logic [23:0] failing;
    logic [23:0] target;
    filler = dest_in(bank, first_set);
    early = dest_in(bank, first_set + 1);
    failing = dest_in(bank, first_set + 2);
    target = dest_in(bank, first_set + 3);
    mem.poke(addr_of(target), {16'h0040, 16'h0030, 16'h0020, 16'h0010});
    mem.hold(addr_of(early));
    mem.hold(addr_of(failing));
    mem.hold(addr_of(target));
    if (with_error) begin
      mem.read_error_resp = 2'b10;
      mem.read_errors[longint'(addr_of(failing))] = 1;
      poisoned[int'(failing)] = 1'b1;
    end
    occupy_entries(filler, 20);

    // early line, failing line, then the target's primary
    check(early, 2'b00, 16'h1);
    for (int i = 0; i < 3; i++) check(failing, 2'(i), 16'h2);
    check(target, 2'b01, 16'h0030);
    wait_offers();
    wait_reads(target, 1);
    wait_cycles(20);

    // free the early entry, then park younger operations on the target
    mem.release_read(addr_of(early), cycle);
    wait_cycles(60);
    check(target, 2'b01, 16'h0001);
    for (int i = 0; i < 5; i++) check(failing, 2'(i), 16'h3);
    give(target, 2'b01, 16'h0005);
    check(target, 2'b01, 16'h0005);
    check(target, 2'b01, 16'h0001);
    check(target, 2'b10, 16'h0041);
    wait_offers();
    wait_cycles(20);

    // the target's fill lands right behind the error replays when it is given a few cycles later
    if (with_error) mem.release_read(addr_of(failing), cycle);
    mem.release_read(addr_of(target), cycle + lag);
    wait_cycles(60);
    if (!with_error) mem.release_read(addr_of(failing), cycle);
    mem.release_read(addr_of(filler), cycle);
    drain();
    wait_cycles(20);
    poisoned.delete(int'(failing));
    for (int tc = 0; tc < 4; tc++) probe(target, 2'(tc));
    probe(failing, 2'b00);
    probe(filler, 2'b00);
    drain();
  endtask

  // Four cold lines of one full set, each with one waiting check, filled back to back. Each
  // fill must leave alone the ways installed by the fills before it, whose checks have not
  // replayed yet. The held filler line moves the entries of the four lines to the given index.
  task automatic case_pinned_fills(input int bank, input int set, input int taken);
    logic [23:0] lines [$];
    logic [23:0] filler;
    fill_set(bank, set, 8, lines);
    filler = dest_in(bank, (set + 64) % 128);
    for (int i = 0; i < 4; i++) begin
      give(lines[i], 2'(i), 16'h11);
      check(lines[i], 2'(i), 16'h0);
    end
    drain();
    for (int i = 0; i < 4; i++) check(lines[(taken + i) % 4], 2'b00, 16'h0);
    drain();

    for (int i = 4; i < 8; i++) mem.hold(addr_of(lines[i]));
    occupy_entries(filler, taken);
    for (int i = 4; i < 8; i++) check(lines[i], 2'(i), 16'h5);
    wait_offers();
    for (int i = 4; i < 8; i++) wait_reads(lines[i], 1);
    wait_cycles(20);

    mem.r_gap_pct = 0;
    for (int i = 4; i < 8; i++) mem.release_read(addr_of(lines[i]), cycle);
    wait_cycles(80);
    mem.release_read(addr_of(filler), cycle);
    drain();
    foreach (lines[i]) for (int tc = 0; tc < 4; tc++) probe(lines[i], 2'(tc));
    drain();
  endtask

  // Five cold lines of one full set, each with one waiting check, filled back to back in the
  // order of their reads. The first four fills pin all four ways until their checks replay, so
  // the fifth fill finds no way that qualifies and must wait. The held filler line moves the
  // entries of the five lines to the given index, and the order in which the old lines are used
  // last moves the ways that the fills take.
  task automatic case_fifth_fill(input int bank, input int set, input int taken, input int rotation);
    logic [23:0] lines [$];
    logic [23:0] filler;
    bit shuffle;
    fill_set(bank, set, 9, lines);
    filler = dest_in(bank, (set + 64) % 128);
    for (int i = 0; i < 4; i++) begin
      give(lines[i], 2'(i), 16'h13);
      check(lines[i], 2'(i), 16'h0);
    end
    drain();
    for (int i = 0; i < 4; i++) check(lines[(rotation + i) % 4], 2'b00, 16'h0);
    drain();

    for (int i = 4; i < 9; i++) mem.hold(addr_of(lines[i]));
    if (taken > 0) occupy_entries(filler, taken);
    for (int i = 4; i < 9; i++) check(lines[i], 2'(i), 16'h6);
    wait_offers();
    for (int i = 4; i < 9; i++) wait_reads(lines[i], 1);
    wait_cycles(20);

    shuffle = mem.out_of_order;
    mem.out_of_order = 1'b0;
    mem.r_gap_pct = 0;
    for (int i = 4; i < 9; i++) mem.release_read(addr_of(lines[i]), cycle);
    wait_cycles(80);
    mem.out_of_order = shuffle;
    if (taken > 0) mem.release_read(addr_of(filler), cycle);
    drain();
    foreach (lines[i]) probe(lines[i], 2'(i));
    drain();
  endtask

  // PSEUDO-LRU
  // Four lines go into every set of every bank, the first of them is used again, and a fifth
  // line is filled. Whatever the tree holds, the fifth fill must not evict the line used last.
  // It runs on an empty cache, so that each set holds exactly its four lines when the first one
  // is used again. The tree bits of a set are all rewritten by those five uses.
  task automatic case_recent_line_kept();
    logic [23:0] lines [4][128][5];
    logic [23:0] picked [$];
    int reads [4][128];
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 128; s++) begin
        fill_set(b, s, 5, picked);
        foreach (picked[i]) lines[b][s][i] = picked[i];
      end
    end

    // four ways in order, then the first line again
    for (int k = 0; k < 5; k++) begin
      for (int s = 0; s < 128; s++) begin
        for (int b = 0; b < 4; b++) check(lines[b][s][k % 4], 2'(k), 16'h0);
      end
      drain();
    end
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 128; s++) reads[b][s] = mem.reads_of(addr_of(lines[b][s][0]));
    end

    // the fifth line, then the line used last
    for (int s = 0; s < 128; s++) begin
      for (int b = 0; b < 4; b++) check(lines[b][s][4], 2'b00, 16'h0);
    end
    drain();
    for (int s = 0; s < 128; s++) begin
      for (int b = 0; b < 4; b++) check(lines[b][s][0], 2'b01, 16'h0);
    end
    drain();
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 128; s++) begin
        if (mem.reads_of(addr_of(lines[b][s][0])) != reads[b][s])
          fail($sformatf("bank %0d set %0d: the fill of a fifth line evicted the line used last", b, s));
      end
    end
  endtask

  task automatic test_directed();
    mem.init_mask = 16'h3FFF;
    axi_settings(4, 20, 100, 1'b1);
    mem.write_latency_max = 8;
    bring_up(13'(random_below(8192)));
    answer_limit = 4000;
    $display("directed: hit then fill");
    case_hit_then_fill();
    $display("directed: two fills to one set");
    case_two_fills();
    $display("directed: clean behind hits");
    case_clean_behind_hits();
    $display("directed: stream on a cold line");
    case_stream_on_cold_line();
    $display("directed: back-to-back misses");
    case_back_to_back_misses();
    $display("directed: clean with the write channel held");
    case_clean_full_victims();
    $display("directed: evictions from every bank");
    case_evictions_all_banks();
    $display("directed: class collision");
    case_class_collision();
    $display("directed: miss after eviction");
    case_miss_after_eviction();
    $display("directed: fill among hits");
    case_fill_not_starved();
    $display("directed: fill with every way busy");
    case_fill_with_busy_ways();
    $display("directed: fills into one set with pinned ways");
    for (int i = 0; i < 16; i++) case_pinned_fills(i % 4, 40 + 3 * i, (i < 8) ? i % 4 + 1 : i % 4 + 19);
    $display("directed: a fifth fill behind four pinned ways");
    for (int i = 0; i < 5; i++) case_fifth_fill(0, 10 + 7 * i, 18 + i, i);
    for (int i = 0; i < 16; i++) case_fifth_fill(0, 2 + 5 * i, i / 4 + 1, i % 4);
    for (int b = 1; b < 4; b++) begin
      case_fifth_fill(b, 50 + b, 0, b);
      case_fifth_fill(b, 60 + b, 9 * b, b + 1);
      case_fifth_fill(b, 70 + b, 27, b + 2);
    end

    // the last case needs an empty cache
    clean_and_compare(1'b1);
    $display("directed: line used last kept by every set");
    case_recent_line_kept();
    clean_and_compare(1'b0);
  endtask

  // ORDER
  // Fills bank 0 with held misses so that its input buffer and credits run out.
  task automatic stall_bank(input int bank, ref logic [23:0] cold [$]);
    cold.delete();
    for (int i = 0; i < 28; i++) begin
      cold.push_back(dest_in(bank, (3 * i + 1) % 128));
      mem.hold(addr_of(cold[i]));
      give(cold[i], 2'(i), 16'h1);
    end
  endtask

  task automatic release_all(ref logic [23:0] cold [$]);
    foreach (cold[i]) mem.release_read(addr_of(cold[i]), cycle + i);
  endtask

  // Waits for the answer to one check, which must have been accepted already.
  task automatic wait_answer(input logic [11:0] tag, input int limit = 4000);
    int start;
    start = cycle;
    while (answered_at[tag] < 0) begin
      @(posedge clk);
      if (int'(cycle) - start > limit) begin
        fail($sformatf("check %h not answered after %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  // Two checks on one line whose entries are in the reverse of their age order. The older takes
  // entry high while entry low is held by another line, and the younger takes entry low once
  // that line has been answered. The replays after the fill must keep the age order, and the
  // two checks are chosen so that the other order changes both grants.
  task automatic case_reversed_entries(input int bank, input int low, input int high);
    logic [23:0] filler;
    logic [23:0] early;
    logic [23:0] target;
    logic [11:0] tag;
    drain();
    filler = dest_in(bank, 90 + 2 * bank);
    early = dest_in(bank, 91 + 2 * bank);
    target = dest_in(bank, 100 + bank);
    mem.poke(addr_of(target), {16'h0, 16'h0, 16'h0030, 16'h0});
    mem.hold(addr_of(filler));
    mem.hold(addr_of(early));
    mem.hold(addr_of(target));

    // entries below low and between low and high held by the filler
    for (int i = 0; i < low; i++) check(filler, 2'(i), 16'h0);
    offer_check(early, 2'b00, 16'h0, 0, tag);
    for (int i = low + 1; i < high; i++) check(filler, 2'(i), 16'h0);
    check(target, 2'b01, 16'h0030);
    wait_offers();
    wait_reads(target, 1);
    wait_cycles(20);

    // free entry low and give it to the younger check
    mem.release_read(addr_of(early), cycle);
    wait_answer(tag);
    wait_cycles(10);
    check(target, 2'b01, 16'h0001);
    wait_offers();
    wait_cycles(20);

    mem.release_read(addr_of(target), cycle);
    wait_cycles(60);
    mem.release_read(addr_of(filler), cycle);
    drain();
    probe(target, 2'b01);
    probe(filler, 2'b00);
    drain();
  endtask

  // A fill arrives while checks on another line of its set hit in every cycle. New operations
  // of the set are held from the time the fill waits at B0 until the cycle after its write, and
  // the replays of the filled line go ahead of them. So the last hit answered before the first
  // replay must lie at least a fill pass (five cycles) earlier.
  task automatic case_replay_ahead_of_hits(input int bank, input int set);
    logic [23:0] lines [$];
    logic [11:0] replayed [$];
    logic [11:0] hits [$];
    logic [11:0] tag;
    int start;
    int first_replay;
    int last_hit;
    int later_hits;
    fill_set(bank, set, 2, lines);
    check(lines[0], 2'b00, 16'h0);
    drain();

    mem.hold(addr_of(lines[1]));
    for (int i = 0; i < 3; i++) begin
      offer_check(lines[1], 2'(i), 16'h0, 0, tag);
      replayed.push_back(tag);
    end
    wait_offers();
    wait_reads(lines[1], 1);
    start = cycle + 10;
    mem.release_read(addr_of(lines[1]), start + 20);
    for (int i = 0; i < 80; i++) begin
      offer_check(lines[0], 2'(i), 16'h0, start + i, tag);
      hits.push_back(tag);
    end
    drain();

    first_replay = answered_at[replayed[0]];
    foreach (replayed[i]) if (answered_at[replayed[i]] < first_replay) first_replay = answered_at[replayed[i]];
    last_hit = -1;
    later_hits = 0;
    foreach (hits[i]) begin
      if (answered_at[hits[i]] < first_replay && answered_at[hits[i]] > last_hit) last_hit = answered_at[hits[i]];
      if (answered_at[hits[i]] > first_replay) later_hits++;
    end
    if (last_hit < 0 || later_hits == 0)
      fail($sformatf("bank %0d: the fill did not arrive inside the stream of hits", bank));
    else if (first_replay - last_hit < 5)
      fail($sformatf("bank %0d: a hit answered %0d cycles before the first replay passed it", bank, first_replay - last_hit));
  endtask

  task automatic test_order();
    logic [23:0] cold [$];
    logic [23:0] target;
    logic [23:0] second;
    logic [23:0] other;
    logic [23:0] hot [8];
    logic [11:0] tag;
    mem.init_mask = 16'h3FFF;
    axi_settings(4, 20, 100, 1'b1);
    bring_up(13'(random_below(8192)));
    answer_limit = 6000;

    // R1, C, R2 on one destination of a stalled bank
    for (int bank = 0; bank < 4; bank++) begin
      target = dest_in(bank, 2);
      second = dest_in(bank, 5);
      other = dest_in((bank + 1) % 4, 7);
      mem.poke(addr_of(target), {16'h0, 16'h0, 16'h0, 16'd40});
      mem.poke(addr_of(second), {16'h0, 16'h0, 16'd300, 16'h0});
      check(target, 2'b11, 16'h0);
      check(second, 2'b11, 16'h0);
      check(other, 2'b11, 16'h0);
      drain();
      stall_bank(bank, cold);
      wait_cycles(60);
      give(target, 2'b00, 16'd5);
      offer_check(target, 2'b00, 16'd50, 0, tag);
      wait_accepted(tag);
      give(target, 2'b00, 16'd100);
      check(other, 2'b00, 16'h1);
      give(second, 2'b01, 16'd7);
      check(second, 2'b01, 16'd307);
      wait_cycles(150);
      release_all(cold);
      drain();
      probe(target, 2'b00);
      probe(second, 2'b01);
      drain();
    end

    // replays ahead of held hits
    for (int bank = 0; bank < 4; bank++) begin
      case_replay_ahead_of_hits(bank, 110 + bank);
      case_replay_ahead_of_hits(bank, 20 + 3 * bank);
    end

    // entries reused out of their age order
    for (int bank = 0; bank < 4; bank++) begin
      case_reversed_entries(bank, 9, 31);
      case_reversed_entries(bank, 0, 31);
      case_reversed_entries(bank, 30, 31);
      case_reversed_entries(bank, 3, 4);
      case_reversed_entries(bank, 8 * bank + 1, 8 * bank + 6);
    end

    // Answer time while returns stream into one bank
    for (int i = 0; i < 8; i++) hot[i] = dest_in(3, 30 + i);
    for (int i = 0; i < 8; i++) check(hot[i], 2'b00, 16'h0);
    drain();
    answer_limit = 400;
    fork
      for (int i = 0; i < 1500; i++) give(hot[i % 8], 2'(i), 16'h1);
      for (int i = 0; i < 100; i++) begin
        wait_cycles(12);
        check(hot[random_below(8)], 2'(random_below(4)), 16'(random_below(64)));
      end
    join
    drain();
    answer_limit = 6000;

    // Random traffic leaning on one bank with slow reads
    pool.delete();
    for (int s = 0; s < 8; s++) begin
      logic [23:0] lines [$];
      fill_set(0, 40 + s, 6, lines);
      foreach (lines[i]) pool.push_back(lines[i]);
    end
    for (int b = 1; b < 4; b++) begin
      for (int i = 0; i < 6; i++) pool.push_back(dest_in(b, 40 + i));
    end
    axi_settings(20, 150, 50, 1'b1);
    traffic_idle_pct = 0;
    random_traffic(2500);
    drain();

    // Many operations parked on few lines in every bank, replayed while entries are reused
    crowded_pool(2, 6, 60);
    axi_settings(30, 200, 80, 1'b1);
    traffic_local_pct = 70;
    random_traffic(2500);
    drain();
    traffic_local_pct = 30;
    axi_settings(4, 20, 100, 1'b1);
    clean_and_compare(1'b0);

    $display("order: fenced messages");
    case_fenced_messages();
    clean_and_compare(1'b0);
  endtask

  // FENCED MESSAGES
  // Seventeen sets of every bank hold four dirty lines each, and the cold fifth lines of all of
  // them miss in consecutive cycles, bank after bank. Their fills come back to back with the
  // write channel held, so the writeback buffer fills and every bank sends victims. The old
  // lines are then checked again, and each one that was evicted misses after its own victim.
  // When the write channel opens its responses are held, so each of those reads has to wait at
  // the fence, which the memory model checks on AR.
  task automatic case_fenced_messages();
    int banks [$];
    logic [23:0] lines [$];
    logic [23:0] old_lines [$];
    logic [23:0] cold [$];
    logic [23:0] hot [16];
    logic [11:0] tags [$];
    logic [11:0] tag;
    int first_read;
    int start;
    int latency;
    int worst;
    clean_and_compare(1'b1);
    for (int s = 0; s < 17; s++) begin
      for (int b = 0; b < 4; b++) begin
        fill_set(b, 30 + s, 5, lines);
        for (int i = 0; i < 4; i++) old_lines.push_back(lines[i]);
        cold.push_back(lines[4]);
      end
    end
    foreach (old_lines[i]) give(old_lines[i], 2'(i), 16'h40 + 16'(i % 64));
    wait_idle();

    // misses from every bank in consecutive cycles
    foreach (cold[i]) mem.hold(addr_of(cold[i]));
    first_read = mem.read_order.size();
    start = cycle + 5;
    foreach (cold[i]) check(cold[i], 2'(i), 16'(random_below(64)), start + i);
    wait_offers();
    foreach (cold[i]) wait_reads(cold[i], 1);
    expect_read_order(cold, first_read, "fenced messages");

    // fills and victims back to back
    mem.block_aw = 1'b1;
    foreach (cold[i]) mem.release_read(addr_of(cold[i]), cycle + 1);
    wait_cycles(40);

    // the old lines again
    start = cycle + 5;
    fork
      foreach (old_lines[i]) check(old_lines[i], 2'(i + 1), 16'(random_below(64)), start + i);
      begin
        wait_cycles(300);
        mem.hold_responses = 1'b1;
        mem.block_aw = 1'b0;
      end
    join
    wait_offers();
    wait_cycles(200);
    mem.hold_responses = 1'b0;
    drain();

    // A miss right behind its own victim. Fills one at a time with the write channel held take
    // every victim credit, and the last victim, bank 1's, is refused by the full writeback
    // buffer, so it waits at the head of its message buffer. The evicted line then misses
    // behind it, and its read must count that victim although the two leave the message buffer
    // three cycles apart. The response to that victim's write is held after every other one.
    clean_and_compare(1'b1);
    banks.delete();
    cold.delete();
    old_lines.delete();
    for (int i = 0; i < 16; i++) banks = {banks, 0, 1, 2, 3};
    banks = {banks, 0, 1};
    foreach (banks[k]) begin
      fill_set(banks[k], 60 + k / 4, 5, lines);
      foreach (lines[i]) if (i < 4) give(lines[i], 2'(i), 16'h21);
      cold.push_back(lines[4]);
    end
    old_lines = lines[0:3];
    wait_idle();
    foreach (cold[i]) begin
      mem.hold(addr_of(cold[i]));
      check(cold[i], 2'(i), 16'h1);
    end
    wait_offers();
    foreach (cold[i]) wait_reads(cold[i], 1);

    mem.block_aw = 1'b1;
    foreach (cold[i]) begin
      mem.release_read(addr_of(cold[i]), cycle);
      wait_cycles(16);
    end
    wait_cycles(40);
    foreach (old_lines[i]) begin
      mem.response_held[longint'(addr_of(old_lines[i]))] = 1'b1;
      check(old_lines[i], 2'(i), 16'h2);
    end
    wait_offers();
    wait_cycles(40);
    mem.hold_responses = 1'b1;
    mem.block_aw = 1'b0;
    wait_cycles(300);
    mem.hold_responses = 1'b0;
    wait_cycles(300);
    mem.response_held.delete();
    drain();

    // Hits into one bank in consecutive cycles. Each bank has exactly the answer credits for
    // a check in every cycle, so none may wait.
    worst = 0;
    for (int b = 0; b < 4; b++) begin
      foreach (hot[i]) hot[i] = dest_in(b, 80 + i);
      foreach (hot[i]) check(hot[i], 2'b00, 16'h0);
      drain();
      tags.delete();
      start = cycle + 5;
      for (int i = 0; i < 48; i++) begin
        offer_check(hot[i % 16], 2'(i), 16'(random_below(64)), start + i, tag);
        tags.push_back(tag);
      end
      drain();
      foreach (tags[i]) begin
        latency = answered_at[tags[i]] - expect_cycle[tags[i]];
        if (latency > worst) worst = latency;
        if (expect_cycle[tags[i]] != expect_cycle[tags[0]] + i)
          fail($sformatf("fenced messages: hit %0d of the stream into bank %0d accepted %0d cycles after the first",
                         i, b, expect_cycle[tags[i]] - expect_cycle[tags[0]]));
        if (latency > HIT_LATENCY + 1)
          fail($sformatf("fenced messages: hit %0d of the stream into bank %0d answered after %0d cycles", i, b, latency));
      end
    end
    $display("fenced messages: longest answer to a stream of hits into one bank %0d cycles", worst);
  endtask

  // AXI ERRORS
  task automatic read_error_case(input logic [23:0] dest, input logic [1:0] resp);
    logic [11:0] tag;
    int reads;
    reads = mem.reads_of(addr_of(dest));
    mem.read_error_resp = resp;
    mem.read_errors[longint'(addr_of(dest))] = 1;
    mem.hold(addr_of(dest));
    poisoned[int'(dest)] = 1'b1;
    check(dest, 2'b00, 16'h0);
    wait_reads(dest, reads + 1);
    give(dest, 2'b01, 16'h55);
    check(dest, 2'b01, 16'h1);
    give(dest, 2'b10, 16'h66);
    offer_check(dest, 2'b10, 16'h0, 0, tag);
    wait_accepted(tag);
    wait_cycles(10);
    mem.release_read(addr_of(dest), cycle);
    drain();
    wait_cycles(20);
    poisoned.delete(int'(dest));
    probe(dest, 2'b01);
    probe(dest, 2'b10);
    drain();
    expect_reads(dest, reads + 2, "read again after a read error");
  endtask

  // Every read ID in use at once, then the reads fail one at a time. RD_ERR_DEST must name the
  // destination of each failed read, which the ID table holds from the read's own request
  // through 127 later ones.
  task automatic case_error_dest_every_id();
    logic [23:0] lines [$];
    logic [11:0] tags [$];
    logic [11:0] tag;
    logic [31:0] count;
    int limit;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      for (int b = 0; b < 4; b++) lines.push_back(dest_in(b, (3 * e + 1) % 128));
    end
    reg_read(REG_RD_ERR_COUNT, count);
    mem.read_error_resp = 2'b10;
    foreach (lines[i]) begin
      mem.hold(addr_of(lines[i]));
      mem.read_errors[longint'(addr_of(lines[i]))] = 1;
      poisoned[int'(lines[i])] = 1'b1;
    end

    // The checks wait far longer than the usual answer limit while the reads fail in turn.
    limit = answer_limit;
    answer_limit = 0;
    foreach (lines[i]) begin
      offer_check(lines[i], 2'(i), 16'h1, 0, tag);
      tags.push_back(tag);
    end
    wait_offers();
    foreach (lines[i]) wait_reads(lines[i], 1);
    if (mem.reads_waiting() != 4 * MSHR_ENTRIES)
      fail($sformatf("%0d reads outstanding with every entry a primary miss, expected %0d", mem.reads_waiting(), 4 * MSHR_ENTRIES));
    reg_write(REG_ERR_CLEAR, 32'h0000_0008);

    foreach (lines[i]) begin
      mem.release_read(addr_of(lines[i]), cycle);
      wait_answer(tags[i]);
      reg_expect(REG_RD_ERR_DEST, {8'h0, lines[i]});
      reg_write(REG_ERR_CLEAR, 32'h0000_0008);
    end
    reg_expect(REG_RD_ERR_COUNT, count + 32'(lines.size()));
    foreach (lines[i]) poisoned.delete(int'(lines[i]));
    answer_limit = limit;
  endtask

  task automatic test_axi_errors();
    logic [23:0] first;
    logic [23:0] dest;
    logic [23:0] victim;
    logic [23:0] lines [$];
    int errors_before;
    mem.init_mask = 16'h3FFF;
    axi_settings(4, 12, 100, 1'b1);
    bring_up(13'(random_below(8192)));
    answer_limit = 4000;

    // read errors of each kind
    first = dest_in(1, 9);
    read_error_case(first, 2'b10);
    reg_expect(REG_STATUS, 32'h0000_0008, 32'h0000_0018);
    reg_expect(REG_RD_ERR_COUNT, 32'd1);
    reg_expect(REG_RD_ERR_DEST, {8'h0, first});
    read_error_case(dest_in(2, 10), 2'b11);
    read_error_case(dest_in(3, 11), 2'b01);
    reg_expect(REG_RD_ERR_COUNT, 32'd3);
    reg_expect(REG_RD_ERR_DEST, {8'h0, first});
    reg_write(REG_ERR_CLEAR, 32'h0000_0008);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0018);
    dest = dest_in(0, 12);
    read_error_case(dest, 2'b10);
    reg_expect(REG_RD_ERR_DEST, {8'h0, dest});
    reg_expect(REG_RD_ERR_COUNT, 32'd4);
    reg_expect(REG_WR_ERR_COUNT, 32'd0);

    // read errors while entries are reused out of index order
    for (int i = 0; i < 8; i++) case_reused_entries(i % 4, 60 + 8 * (i % 4), i % 4 != 0, i);
    reg_expect(REG_RD_ERR_COUNT, 32'd10);
    reg_write(REG_ERR_CLEAR, 32'h0000_0008);

    // a write error on a dirty victim loses the record
    fill_set(2, 33, 9, lines);
    victim = lines[0];
    give(victim, 2'b00, 16'h0123);
    check(victim, 2'b00, 16'h0);
    drain();
    errors_before = mem.write_errors_sent;
    mem.write_errors[longint'(addr_of(victim))] = 1;
    for (int i = 1; i < 9 && mem.write_errors[longint'(addr_of(victim))] > 0; i++) begin
      give(lines[i], 2'b11, 16'h1);
      check(lines[i], 2'b11, 16'h0);
      drain();
      wait_cycles(30);
    end
    if (mem.write_errors[longint'(addr_of(victim))] > 0) fail("the victim of the write error case was never written back");
    for (int i = 0; i < 200 && mem.write_errors_sent == errors_before; i++) @(posedge clk);
    model.forget(victim);
    reg_expect(REG_STATUS, 32'h0000_0010, 32'h0000_0010);
    reg_expect(REG_WR_ERR_COUNT, 32'd1);
    probe(victim, 2'b00);
    drain();
    reg_write(REG_ERR_CLEAR, 32'h0000_0010);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0010);
    reg_expect(REG_WR_ERR_COUNT, 32'd1);
    reg_expect(REG_RD_ERR_COUNT, 32'd10);

    // every read ID
    case_error_dest_every_id();
    clean_and_compare(1'b0);
  endtask

  // REGISTERS
  task automatic test_apb();
    logic [31:0] data;
    bit error;
    logic [11:0] undefined [10] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h100, 12'hFFC};
    logic [11:0] read_only [7] = '{REG_ID, REG_STATUS, REG_RD_ERR_COUNT, REG_WR_ERR_COUNT, REG_RD_ERR_DEST, REG_BANK_HITS, REG_BANK_MISSES + 12'h18};
    logic [23:0] dest;
    logic [23:0] cold;
    axi_settings(4, 12, 100, 1'b0);
    wait_status(0, 1'b1);

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_TABLE_BASE, 32'h0);
    reg_expect(REG_STATUS, 32'h3);
    reg_expect(REG_RD_ERR_COUNT, 32'h0);
    reg_expect(REG_WR_ERR_COUNT, 32'h0);
    reg_expect(REG_RD_ERR_DEST, 32'h0);
    for (int b = 0; b < 4; b++) begin
      reg_expect(REG_BANK_HITS + 12'(8 * b), 32'h0);
      reg_expect(REG_BANK_MISSES + 12'(8 * b), 32'h0);
    end
    reg_expect(REG_ID | 12'h003, ID_VALUE);

    // read-only, write-only and undefined addresses
    foreach (read_only[i]) begin
      reg_read(read_only[i], data);
      reg_write(read_only[i], ~data, 1'b1);
      reg_expect(read_only[i], data);
    end
    foreach (undefined[i]) begin
      reg_access(1'b0, undefined[i], '0, data, error);
      if (!error) fail($sformatf("read of undefined address %h completed without PSLVERR", undefined[i]));
      reg_write(undefined[i], 32'hFFFF_FFFF, 1'b1);
    end
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_TABLE_BASE, 32'h0);
    reg_access(1'b0, REG_CMD, '0, data, error);
    if (!error && data != 0) fail($sformatf("read of CMD returns %h", data));
    reg_access(1'b0, REG_ERR_CLEAR, '0, data, error);
    if (!error && data != 0) fail($sformatf("read of ERR_CLEAR returns %h", data));

    // undefined bits
    reg_write(REG_TABLE_BASE, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_BASE, 32'h1FFF);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0);
    wait_cycles(20);
    table_base = 13'h0ABC;
    mem.base = table_base;
    reg_write(REG_TABLE_BASE, {19'd0, table_base});
    reg_expect(REG_TABLE_BASE, {19'd0, table_base});
    ready_allowed = 1'b1;
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1);

    // hit and miss counters and the hit latency, one operation at a time
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 3; i++) begin
        logic [11:0] tag;
        dest = dest_in(b, 10 * i + b);
        check(dest, 2'(i), 16'h5);
        drain();
        offer_check(dest, 2'(i), 16'h6, 0, tag);
        drain();
        if (answered_at[tag] - expect_cycle[tag] != HIT_LATENCY)
          fail($sformatf("hit answered after %0d cycles, expected %0d", answered_at[tag] - expect_cycle[tag], HIT_LATENCY));
        give(dest, 2'(i), 16'h6);
        wait_cycles(20);
      end
    end
    for (int b = 0; b < 4; b++) begin
      reg_expect(REG_BANK_MISSES + 12'(8 * b), 32'd3);
      reg_expect(REG_BANK_HITS + 12'(8 * b), 32'd6);
    end

    // CMD rules
    reg_write(REG_CMD, 32'h2, 1'b1);
    reg_write(REG_CMD, 32'h3, 1'b1);
    reg_write(REG_CMD, 32'h1);
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    reg_write(REG_CMD, 32'h1, 1'b1);
    wait_status(2, 1'b0, 4000);
    compare_memory("clean");

    // not idle: a miss held in memory keeps CMD invalidate from being accepted
    cold = dest_in(1, 99);
    mem.hold(addr_of(cold));
    check(cold, 2'b00, 16'h0);
    wait_reads(cold, 1);
    set_enable(1'b0);
    reg_expect(REG_STATUS, 32'h0, 32'h2);
    reg_write(REG_CMD, 32'h3, 1'b1);
    mem.release_read(addr_of(cold), cycle);
    drain();
    wait_status(1, 1'b1);
    reg_write(REG_CMD, 32'h3);
    wait_status(2, 1'b0, 4000);
    compare_memory("clean and invalidate");
    set_enable(1'b1);
    check(cold, 2'b00, 16'h0);
    drain();
    expect_reads(cold, 2, "access after clean and invalidate");

    // with test_mode high the resets reach the logic without synchronizers
    wait_idle();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    test_mode = 1'b1;
    #(RESET_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_status(0, 1'b1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_TABLE_BASE, 32'h0);
    reg_write(REG_TABLE_BASE, 32'h0123);
    reg_expect(REG_TABLE_BASE, 32'h0123);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    test_mode = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_status(0, 1'b1);
    reg_expect(REG_TABLE_BASE, 32'h0);
    reg_write(REG_TABLE_BASE, {19'd0, table_base});
    set_enable(1'b1);
    check(cold, 2'b00, 16'h0);
    drain();

    // disable stops acceptance, and a check offered while disabled waits
    set_enable(1'b0);
    check(dest, 2'b00, 16'h1);
    wait_cycles(100);
    if (!chk_valid) fail("check accepted while disabled");
    set_enable(1'b1);
    drain();
    clean_and_compare(1'b0);

    // TABLE_BASE with lines of the old table cached
    for (int dirty = 0; dirty < 2; dirty++) case_base_change(dirty[0]);
    case_invalidate_meets_check();
    clean_and_compare(1'b0);
  endtask

  // TABLE BASE CHANGES
  // The core alone is reset with traffic stopped, so that no check or return has been accepted
  // since.
  task automatic quiet_core_reset();
    wait_idle();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    wait_status(0, 1'b1);
  endtask

  // Host memory is then judged at the new table, and the model reads its records afresh there.
  function automatic void follow_base(input logic [12:0] base);
    table_base = base;
    mem.base = base;
    model.forget_all();
  endfunction

  // Every destination has a record in the old table that denies the later demand and one in the
  // new table that grants it. A clean variant caches the lines with a denied check each, a dirty
  // one with a return each. The first TABLE_BASE write must be refused and leave the base as it
  // was, and after a clean and invalidate the same write must take effect. If it takes effect at
  // once, the case carries on under the new base to show what the cached lines do.
  task automatic case_base_change(input bit dirty);
    logic [12:0] old_base = 13'h0123;
    logic [12:0] new_base = 13'h0456;
    logic [23:0] dests [$];
    logic [1:0] tc;
    logic [31:0] data;
    logic [63:0] stored;
    int count;
    int reads_before;
    count = dirty ? 20 : 8;
    quiet_core_reset();
    for (int i = 0; i < count; i++) begin
      dests.push_back(dest_in(i % 4, 20 + 3 * i));
      tc = 2'(i);
      mem.poke(record_addr(old_base, dests[i]), with_class(64'd0, tc, 16'h0010));
      mem.poke(record_addr(new_base, dests[i]), with_class(64'd0, tc, 16'h0100));
    end

    // a write with no operation since the core reset
    reg_write(REG_TABLE_BASE, {19'd0, old_base});
    reg_expect(REG_TABLE_BASE, {19'd0, old_base});
    follow_base(old_base);
    set_enable(1'b1);

    // lines of the old table
    foreach (dests[i]) begin
      if (dirty) give(dests[i], 2'(i), 16'h0005);
      else check(dests[i], 2'(i), 16'h0020);
    end
    drain();
    set_enable(1'b0);
    wait_cycles(400);
    reg_expect(REG_STATUS, 32'h2, 32'h2);

    // refused with lines cached, taken after a clean and invalidate
    reg_write(REG_TABLE_BASE, {19'd0, new_base});
    reg_read(REG_TABLE_BASE, data);
    if (data[12:0] == old_base) begin
      reg_write(REG_CMD, 32'h3);
      wait_status(2, 1'b0, 4000);
      compare_memory("clean and invalidate before the base changes");
      reg_write(REG_TABLE_BASE, {19'd0, new_base});
      reg_expect(REG_TABLE_BASE, {19'd0, new_base});
    end else begin
      fail($sformatf("TABLE_BASE reads %h after a write of %h with lines of table %h cached", data, new_base, old_base));
    end
    follow_base(new_base);

    // every check misses and reads its record from the new table
    reads_before = mem.reads_total;
    set_enable(1'b1);
    foreach (dests[i]) check(dests[i], 2'(i), 16'h0080);
    drain();
    foreach (dests[i]) expect_reads(dests[i], 1, "check after the base changed");
    if (mem.reads_total - reads_before != count)
      fail($sformatf("%0d reads for %0d checks after the base changed", mem.reads_total - reads_before, count));

    // no record of the old table lost or written into the new one
    wait_idle();
    reg_write(REG_CMD, 32'h1);
    wait_status(2, 1'b0, 4000);
    compare_memory("clean under the new base");
    foreach (dests[i]) begin
      stored = mem.peek(record_addr(old_base, dests[i]));
      if (stored != with_class(64'd0, 2'(i), dirty ? 16'h0015 : 16'h0010))
        fail($sformatf("record of %h in table %h holds %h after the base changed", dests[i], old_base, stored));
    end
  endtask

  // An invalidating clean during which CTRL.ENABLE is set again and a check is accepted leaves
  // TABLE_BASE refused. A dirty line with its write response held keeps CLEAN_BUSY set until the
  // check has been accepted. A clean and invalidate with no operation during it then makes the
  // base writable.
  task automatic case_invalidate_meets_check();
    logic [12:0] first_base = 13'h0321;
    logic [12:0] second_base = 13'h0654;
    logic [23:0] dirty_line;
    logic [23:0] other;
    logic [11:0] tag;
    quiet_core_reset();
    reg_write(REG_TABLE_BASE, {19'd0, first_base});
    follow_base(first_base);
    set_enable(1'b1);
    dirty_line = dest_in(2, 77);
    other = dest_in(3, 78);
    give(dirty_line, 2'b00, 16'h0007);
    drain();
    set_enable(1'b0);
    wait_idle();

    // a check accepted while the clean runs
    mem.hold_responses = 1'b1;
    reg_write(REG_CMD, 32'h3);
    set_enable(1'b1);
    offer_check(other, 2'b01, 16'h0, 0, tag);
    wait_accepted(tag);
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    mem.hold_responses = 1'b0;
    drain();
    wait_status(2, 1'b0, 4000);
    set_enable(1'b0);
    wait_idle();
    reg_write(REG_TABLE_BASE, {19'd0, second_base});
    reg_expect(REG_TABLE_BASE, {19'd0, first_base});

    // a clean and invalidate with nothing accepted during it
    reg_write(REG_CMD, 32'h3);
    wait_status(2, 1'b0, 4000);
    compare_memory("clean and invalidate with traffic stopped");
    reg_write(REG_TABLE_BASE, {19'd0, second_base});
    reg_expect(REG_TABLE_BASE, {19'd0, second_base});
    follow_base(second_base);
    set_enable(1'b1);
    check(other, 2'b01, 16'h0);
    drain();
    expect_reads(other, 1, "check after the base changed");
  endtask

  // SATURATION
  task automatic saturate_sequence(input logic [23:0] dest, input int gap);
    bit is_check [17] = '{1, 1, 0, 1, 0, 0, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 1};
    int classes [17] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 2, 2, 3, 3, 3, 3};
    logic [15:0] amounts [17] = '{16'd1, 16'd0, 16'd0, 16'd0, 16'd1, 16'hFFFF, 16'hFFFF, 16'd1, 16'h8000, 16'h8000,
                                  16'hFFFF, 16'hFFFE, 16'hFFFF, 16'hFFFF, 16'd1, 16'hFFFF, 16'd0};
    int start;
    mem.poke(addr_of(dest), {16'hFFFE, 16'h0001, 16'hFFFF, 16'h0000});
    check(dest, 2'b00, 16'h0);
    drain();
    start = cycle + 5;
    for (int i = 0; i < 17; i++) begin
      if (is_check[i]) check(dest, 2'(classes[i]), amounts[i], start + gap * i);
      else give(dest, 2'(classes[i]), amounts[i], start + gap * i);
    end
    drain();
    for (int tc = 0; tc < 4; tc++) probe(dest, 2'(tc));
    drain();
  endtask

  // A clean stopped by its victim credits at way 0 of set 16, behind sixteen dirty lines in way 0
  // and a held write channel, while a fill of that way waits with several operations behind it.
  // The clean step must wait until the last replay of the line has written the way.
  task automatic case_clean_behind_replays(input int bank);
    logic [23:0] dirty [$];
    logic [23:0] target;
    logic [23:0] other;
    logic [31:0] status;
    for (int set = 0; set < 16; set++) dirty.push_back(dest_in(bank, set));
    foreach (dirty[i]) give(dirty[i], 2'(i), 16'h21);
    drain();
    target = dest_in(bank, 16);
    other = dest_in(bank, 100);
    mem.hold(addr_of(target));
    mem.hold(addr_of(other));
    for (int i = 0; i < 6; i++) begin
      give(target, 2'(i), 16'h9);
      check(target, 2'(i + 1), 16'h4);
    end
    check(other, 2'b00, 16'h1);
    wait_offers();
    wait_reads(target, 1);
    wait_reads(other, 1);
    wait_cycles(20);

    axi_settings(4, 12, 100, 1'b0);
    mem.block_aw = 1'b1;
    reg_write(REG_CMD, 32'h1);
    wait_cycles(300);
    mem.release_read(addr_of(target), cycle);
    mem.release_read(addr_of(other), cycle + 2);
    wait_cycles(40);
    mem.block_aw = 1'b0;
    wait_status(2, 1'b0, 4000);
    drain();
    clean_and_compare(1'b0);
    axi_settings(4, 12, 100, 1'b1);
  endtask

  // A clean walk of the bank stops for a victim credit at way 0 of set park, behind dirty lines in
  // way 0 of every lower set and a held write channel. Set park holds four lines used in way
  // order, so its pseudo-LRU way is way 0, whose line is dirty. Two cold lines then get their read
  // data: one of set park + 40 with 28 waiting operations, whose fill evicts a dirty line and keeps
  // its credit, and one of set park with one waiting check. The first fill's replays hold B0 for
  // 28 cycles, and two writes let through meanwhile give the bank two credits, so the second fill
  // and the clean step are both waiting when the replays end. The clean step must wait until the
  // fill has installed its line; otherwise it writes back the evicted line a second time with no
  // operation in between. The set at which the walk stops depends on how many victims the write
  // channel's registers hold, so bank 0 runs the case for sets 16 to 19, and bank 2 for set 18,
  // where the walk stops with two victims in those registers.
  task automatic case_clean_behind_fill(input int bank, input int park);
    logic [23:0] dirty [$];
    logic [23:0] resident [$];
    logic [23:0] crowded [$];
    logic [23:0] busy;
    logic [23:0] line;
    logic [11:0] first;
    clean_and_compare(1'b1);
    axi_settings(4, 12, 100, 1'b0);
    for (int set = 0; set < park; set++) dirty.push_back(dest_in(bank, set));
    fill_set(bank, park, 5, resident);
    fill_set(bank, park + 40, 5, crowded);
    line = resident[4];
    busy = crowded[4];
    foreach (dirty[i]) give(dirty[i], 2'(i), 16'h17);
    for (int i = 0; i < 4; i++) begin
      give(crowded[i], 2'(i), 16'h19);
      if (i == 0) begin
        give(resident[i], 2'b00, 16'h23);
      end else begin
        mem.poke(addr_of(resident[i]), 64'd0);
        check(resident[i], 2'b00, 16'h1);
      end
      drain();
    end
    wait_idle();

    // waiting operations, the busy line's first
    mem.hold(addr_of(busy));
    mem.hold(addr_of(line));
    offer_check(busy, 2'b00, 16'h1, 0, first);
    for (int i = 1; i < 28; i++) begin
      if (i % 3 == 0) give(busy, 2'(i), 16'h7);
      else check(busy, 2'(i), 16'h2);
    end
    check(line, 2'b01, 16'h3);
    wait_offers();
    wait_reads(busy, 1);
    wait_reads(line, 1);

    mem.block_aw = 1'b1;
    reg_write(REG_CMD, 32'h1);
    wait_cycles(300);
    mem.release_read(addr_of(busy), cycle);
    mem.release_read(addr_of(line), cycle + 1);
    wait_cycles(40);
    pass_writes(1);
    wait_answer(first, 200);
    pass_writes(2);
    wait_cycles(100);
    mem.block_aw = 1'b0;
    wait_status(2, 1'b0, 4000);
    drain();
    clean_and_compare(1'b0);
    axi_settings(4, 12, 100, 1'b1);
  endtask

  // Lets writes through the held write channel, one AW and one W handshake each.
  task automatic pass_writes(input int count);
    mem.aw_passes += count;
    mem.w_passes += count;
  endtask

  task automatic test_saturate();
    logic [23:0] dests [8];
    axi_settings(4, 12, 100, 1'b1);
    bring_up(13'(random_below(8192)));
    for (int b = 0; b < 4; b++) case_clean_behind_replays(b);
    for (int gap = 1; gap <= 6; gap++) saturate_sequence(dest_in(gap % 4, 3 * gap), gap);

    // a return and a check on one counter in the same cycle, return first
    for (int i = 0; i < 4; i++) begin
      logic [23:0] dest;
      int start;
      dest = dest_in(i, 50 + i);
      mem.poke(addr_of(dest), {16'h0, 16'hFFF0, 16'h0, 16'h0});
      check(dest, 2'd0, 16'h0);
      drain();
      start = cycle + 5;
      give(dest, 2'd0, 16'd5, start);
      check(dest, 2'd0, 16'd5, start);
      give(dest, 2'd2, 16'h20, start + 1);
      check(dest, 2'd2, 16'hFFFF, start + 1);
      drain();
    end

    // random amounts at the edges
    for (int i = 0; i < 8; i++) begin
      dests[i] = dest_in(i % 4, 60 + i);
      mem.poke(addr_of(dests[i]), {16'hFFFF, 16'hFFFE, 16'h0001, 16'h0000});
    end
    for (int i = 0; i < 3000; i++) begin
      logic [15:0] amounts [7] = '{16'h0, 16'h1, 16'h7FFF, 16'h8000, 16'hFFFE, 16'hFFFF, 16'h2};
      logic [15:0] amount;
      amount = amounts[random_below(7)];
      if (random_below(2) == 0) check(dests[random_below(8)], 2'(random_below(4)), amount);
      else give(dests[random_below(8)], 2'(random_below(4)), amount);
    end
    drain();
    clean_and_compare(1'b0);

    $display("saturate: clean step behind a fill");
    for (int park = 16; park < 20; park++) case_clean_behind_fill(0, park);
    case_clean_behind_fill(2, 18);
    clean_and_compare(1'b0);
  endtask

  // FULL QUEUES
  // Every line of the cache dirty, so that each clean step and each way is exercised, then a
  // second clean that must find nothing to write. Last, one bank alone dirty behind a slow write
  // channel, so that CLEAN_BUSY has to wait for the slowest bank.
  task automatic whole_cache_clean();
    logic [23:0] lines [$];
    logic [23:0] first_bank [$];
    int writes;
    pool.delete();
    for (int s = 0; s < 128; s++) begin
      for (int b = 0; b < 4; b++) begin
        fill_set(b, s, 4, lines);
        foreach (lines[i]) begin
          pool.push_back(lines[i]);
          if (b == 0) first_bank.push_back(lines[i]);
        end
      end
    end
    foreach (pool[i]) give(pool[i], 2'(i), 16'h11);
    drain();
    clean_and_compare(1'b0);
    writes = mem.writes_total;
    clean_and_compare(1'b0);
    if (mem.writes_total != writes) fail($sformatf("a clean of a clean cache wrote %0d records", mem.writes_total - writes));
    foreach (first_bank[i]) give(first_bank[i], 2'(i + 1), 16'h22);
    drain();
    mem.aw_ready_pct = 15;
    mem.w_ready_pct = 15;
    clean_and_compare(1'b0);
    axi_settings(4, 40, 100, 1'b1);
  endtask

  task automatic test_full();
    logic [23:0] cold [$];
    int accepted;
    int start;
    axi_settings(4, 40, 100, 1'b1);
    bring_up(13'(random_below(8192)));

    // reads stalled at the address channel, then at the data channel
    // The first checks go to distinct lines, so every entry of every bank holds a primary miss
    // and every read ID is in use.
    for (int i = 0; i < MSHR_ENTRIES + 16; i++) begin
      for (int b = 0; b < 4; b++) cold.push_back(dest_in(b, (5 * i) % 128));
    end
    mem.block_ar = 1'b1;
    fork
      for (int i = 0; i < 3 * cold.size(); i++) check(cold[i % cold.size()], 2'(i), 16'(random_below(4)));
      begin
        wait_cycles(400);
        for (int i = 0; i < 2 * cold.size(); i++) give(cold[(7 * i) % cold.size()], 2'(i), 16'h3);
      end
      begin
        wait_cycles(1500);
        accepted = checks_accepted + returns_accepted;
        wait_cycles(200);
        if (checks_accepted + returns_accepted != accepted) fail("operations accepted with every read stalled for 1500 cycles");
        if (chk_ready || ret_ready) fail("ports still ready with every read stalled");
        $display("full: %0d checks and %0d returns accepted with reads stalled", checks_accepted, returns_accepted);
        mem.hold_reads = 1'b1;
        mem.block_ar = 1'b0;
        wait_cycles(600);
        $display("full: %0d reads outstanding with read data held", mem.reads_waiting());
        if (mem.reads_waiting() != 4 * MSHR_ENTRIES)
          fail($sformatf("%0d reads outstanding with every entry a primary miss, expected %0d", mem.reads_waiting(), 4 * MSHR_ENTRIES));
        mem.hold_reads = 1'b0;
      end
    join
    drain();
    if (mem.reads_outstanding_max > 4 * MSHR_ENTRIES) fail($sformatf("%0d reads outstanding", mem.reads_outstanding_max));

    // every way of every set dirty, cleaned twice
    axi_settings(4, 40, 100, 1'b1);
    whole_cache_clean();

    // victim buffer full with the write channel held
    crowded_pool(12, 6, 0);
    foreach (pool[i]) give(pool[i], 2'(i), 16'h9);
    drain();
    mem.block_aw = 1'b1;
    start = cycle;
    fork
      random_traffic(1500);
      begin
        wait_cycles(1500);
        mem.block_aw = 1'b0;
      end
    join
    drain();
    clean_and_compare(1'b0);

    $display("full: miss queue at its limit");
    case_miss_queue_room();
    $display("full: writeback buffer at its limit");
    case_victim_queue_room();
    clean_and_compare(1'b0);
  endtask

  // QUEUES AT THEIR ROOM LIMITS
  // All 128 reads are held at the read address channel. The last miss arrives alone, after the
  // other 127 requests have reached the queue, so it is chosen with the queue at its room limit
  // of 125 words, because the AR register and its spare hold two. A clean must then finish with
  // the reads still held, since a request left in a message buffer would hold back the victims
  // behind it.
  task automatic case_miss_queue_room();
    logic [23:0] dirty [$];
    logic [23:0] cold [$];
    logic [31:0] status;
    int first_read;
    int writes_before;
    int start;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) dirty.push_back(dest_in(b, 100 + i));
    end
    foreach (dirty[i]) give(dirty[i], 2'(i), 16'h5);
    wait_idle();
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      for (int b = 0; b < 4; b++) cold.push_back(dest_in(b, 3 * i));
    end

    mem.block_ar = 1'b1;
    first_read = mem.read_order.size();
    start = cycle + 5;
    for (int i = 0; i < cold.size() - 1; i++) check(cold[i], 2'(i), 16'(random_below(64)), start + i);
    check(cold[cold.size() - 1], 2'b00, 16'h1, start + cold.size() + 120);
    wait_offers();
    wait_cycles(40);

    writes_before = mem.writes_total;
    reg_write(REG_CMD, 32'h1);
    start = cycle;
    do reg_read(REG_STATUS, status); while (status[2] && int'(cycle) - start < 3000);
    if (status[2]) fail("miss queue at its limit: a clean did not finish with the reads held");
    if (mem.writes_total - writes_before < dirty.size())
      fail($sformatf("miss queue at its limit: the clean wrote %0d records, expected at least %0d", mem.writes_total - writes_before, dirty.size()));
    mem.block_ar = 1'b0;
    drain();
    expect_read_order(cold, first_read, "miss queue at its limit");
  endtask

  // A clean with the write channel held writes back one dirty line per set. Bank 2 has two in
  // sets 0 and 1, whose victims go to the AW and W registers and give their credits back, 14 in
  // sets 10 to 23 and two in sets 126 and 127. The other banks have 16 each in sets 10 to 25.
  // That takes every victim credit, and bank 2's last two victims are chosen alone, three cycles
  // apart, the second with 124 words in the buffer, its room limit. Bank 2 must then still pass
  // nine miss requests and answer a hit.
  task automatic case_victim_queue_room();
    int sets [4] = '{0, 1, 126, 127};
    logic [23:0] dirty [$];
    logic [23:0] hot [$];
    logic [23:0] late [$];
    logic [11:0] tag;
    clean_and_compare(1'b1);
    for (int b = 0; b < 4; b++) begin
      for (int set = 10; set < 26; set++) if (b != 2 || set < 24) dirty.push_back(dest_in(b, set));
    end
    foreach (sets[i]) dirty.push_back(dest_in(2, sets[i]));
    foreach (dirty[i]) give(dirty[i], 2'(i), 16'h30);

    // A denied check leaves its line clean.
    for (int i = 0; i < 8; i++) begin
      hot.push_back(dest_in(2, 100 + i));
      mem.poke(addr_of(hot[i]), 64'd0);
      check(hot[i], 2'b00, 16'h1);
    end
    wait_idle();

    mem.block_aw = 1'b1;
    reg_write(REG_CMD, 32'h1);
    wait_cycles(400);

    // bank 2 past its last victim
    for (int i = 0; i < 9; i++) late.push_back(dest_in(2, 110 + i));
    foreach (late[i]) check(late[i], 2'(i), 16'h0);
    offer_check(hot[0], 2'b01, 16'h0, 0, tag);
    wait_accepted(tag, 300);
    for (int i = 0; i < 300 && answered_at[tag] < 0; i++) @(posedge clk);
    if (answered_at[tag] < 0) fail("writeback buffer at its limit: bank 2 stopped behind its last victim");

    mem.block_aw = 1'b0;
    wait_status(2, 1'b0, 300);
    drain();
    foreach (late[i]) expect_reads(late[i], 1, "writeback buffer at its limit");
  endtask

  // CORE RESET
  // Even rounds make an APB access during the reset, odd rounds one in the first pclk cycle
  // after it.
  bit apb_in_reset_done = 1'b0;

  task automatic core_reset_in_traffic(input int round, input real offset_ns);
    logic [31:0] data;
    bit error;
    bit aborted;
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(random_between(200, 1500));
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    apb_in_reset_done = 1'b0;
    if (round % 2 == 0) begin
      fork
        begin
          logic [31:0] unused;
          bit failed;
          bit cut;
          #(5.0);
          apb.access(1'b1, REG_CTRL, 32'h0, unused, failed, cut);
          if (cut) fail("APB access abandoned during the core reset");
          apb_in_reset_done = 1'b1;
        end
      join_none
    end
    #(RESET_NS);
    rst_n = 1'b1;
    if (round % 2 == 0) begin
      wait (apb_in_reset_done);
    end else begin
      apb.access(1'b0, REG_STATUS, '0, data, error, aborted);
      if (aborted || !error) fail("APB access in the first pclk cycle after rst_n rose completed without PSLVERR");
    end
    wait_status(0, 1'b1);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_TABLE_BASE, 32'h0);
    reg_write(REG_TABLE_BASE, {19'd0, table_base});
    if (chk_queue.size() == 0) check(pool[0], 2'b00, 16'h0);
    set_enable(1'b1);
    wait_cycles(random_between(200, 600));
    traffic_on = 1'b0;
    wait_cycles(2);
    drain();
  endtask

  // rst_n falls at one offset from the setup edge of a register access (the master's second pclk
  // edge), with the block enabled and idle, and the block is brought back afterwards. Offsets are
  // kept off the clk edges, where the AXI model would sample rst_n and the gated readies in a race. The access must complete either normally,
  // with what the registers held, or with PSLVERR. Kind 0 reads ID, 1 reads STATUS, 2 reads an
  // undefined address and 3 writes a refused CMD (INVALIDATE alone).
  task automatic core_reset_across_access(input int kind, input real offset_ns, output bit completed_normally);
    logic [31:0] data;
    bit error;
    bit aborted;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    write = (kind == 3);
    addr = (kind == 0) ? REG_ID : (kind == 1) ? REG_STATUS : (kind == 2) ? 12'h024 : REG_CMD;
    wdata = (kind == 3) ? 32'h2 : 32'h0;
    fork
      apb.access(write, addr, wdata, data, error, aborted);
      begin
        repeat (2) @(posedge pclk);
        #(offset_ns);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    completed_normally = !aborted && !error;
    if (aborted) fail($sformatf("access to %h abandoned with rst_n low %0.1f ns after its setup edge", addr, offset_ns));
    if (!aborted && !error) begin
      if (kind == 0 && data != ID_VALUE)
        fail($sformatf("ID read met by rst_n %0.1f ns after its setup edge completed normally with %h", offset_ns, data));
      if (kind == 1 && data[4:0] != 5'b00011)
        fail($sformatf("STATUS read met by rst_n %0.1f ns after its setup edge completed normally with %h, expected READY and IDLE alone", offset_ns, data));
      if (kind >= 2)
        fail($sformatf("refused access to %h met by rst_n %0.1f ns after its setup edge completed without PSLVERR", addr, offset_ns));
    end

    // bring the block back
    wait_status(0, 1'b1);
    reg_expect(REG_CTRL, 32'h0);
    reg_write(REG_TABLE_BASE, {19'd0, table_base});
    set_enable(1'b1);
    wait_cycles(10);
  endtask

  task automatic case_reset_across_access();
    string names [3] = '{"an ID read", "a STATUS read", "a refused access"};
    bit completed_normally;
    int normal;
    wait_idle();
    reg_expect(REG_STATUS, 32'h3);
    for (int kind = 0; kind < 3; kind++) begin
      normal = 0;
      for (int i = 0; i < 110; i++) begin
        core_reset_across_access((kind == 2) ? 2 + i % 2 : kind, 0.35 + 0.6 * i, completed_normally);
        if (completed_normally) normal++;
      end
      $display("core reset across %s: 110 offsets, %0d completed normally, %0d with PSLVERR", names[kind], normal, 110 - normal);
    end
  endtask

  task automatic test_reset_core();
    mem.init_mask = 16'h3FFF;
    axi_settings(2, 40, 80, 1'b1);
    mem.write_latency_max = 20;
    bring_up(13'(random_below(8192)));
    answer_limit = 5000;
    crowded_pool(3, 6, random_below(128));
    for (int i = 0; i < 5; i++) core_reset_in_traffic(i, period_ns * (0.05 + 0.2 * i));
    case_reset_across_access();
    random_traffic(300);
    clean_and_compare(1'b0);
  endtask

  // APB RESET
  task automatic apb_reset_pulse(input int after_edges, input real phase_ns);
    repeat (after_edges) @(posedge pclk);
    #(phase_ns);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] old_base;
    logic [31:0] new_base;
    bit error;
    bit aborted;
    int accepted;
    int length;
    mem.init_mask = 16'h3FFF;
    axi_settings(4, 20, 100, 1'b1);
    bring_up(13'(random_below(8192)));
    answer_limit = 4000;
    spread_pool(16, 0);
    warm(pool);

    // presetn alone in traffic
    for (int i = 0; i < 3; i++) begin
      traffic_on = 1'b1;
      fork
        background_traffic();
      join_none
      wait_cycles(random_between(100, 400));
      accepted = checks_accepted + returns_accepted;
      fork
        apb.access(1'b0, REG_STATUS, '0, data, error, aborted);
        apb_reset_pulse(random_below(3), 0.5 + 3.0 * i);
      join
      if (checks_accepted + returns_accepted - accepted < 40) fail("traffic stalled during presetn");
      reg_expect(REG_CTRL, 32'h1);
      reg_expect(REG_TABLE_BASE, {19'd0, table_base});
      traffic_on = 1'b0;
      wait_cycles(2);
      drain();
    end

    // presetn in each cycle of a register write
    // TABLE_BASE is the register written, so it is made writable first, with traffic stopped and
    // every line cleaned and invalidated.
    set_enable(1'b0);
    wait_idle();
    reg_write(REG_CMD, 32'h3);
    wait_status(2, 1'b0, 4000);
    compare_memory("clean and invalidate");
    reg_write(REG_TABLE_BASE, {19'd0, table_base});
    length = apb.last_wait + 3;
    old_base = {19'd0, table_base};
    for (int edges = 0; edges <= length; edges++) begin
      for (int phase = 0; phase < 2; phase++) begin
        new_base = 32'(random_below(8192));
        fork
          apb.access(1'b1, REG_TABLE_BASE, new_base, data, error, aborted);
          apb_reset_pulse(edges, phase ? 6.1 : 1.1);
        join
        if (!aborted && error) fail("write of TABLE_BASE failed with PSLVERR");
        if (!aborted) old_base = new_base;
        reg_access(1'b0, REG_TABLE_BASE, '0, data, error);
        if (error) fail("first access after presetn failed");
        if (data != old_base && data != new_base)
          fail($sformatf("TABLE_BASE reads %h after presetn cut a write of %h over %h", data, new_base, old_base));
        old_base = data;
        reg_access(1'b0, REG_ID, '0, data, error);
        if (error || data != ID_VALUE) fail("ID read after presetn failed");
      end
    end
    reg_write(REG_TABLE_BASE, {19'd0, table_base});
    reg_expect(REG_TABLE_BASE, {19'd0, table_base});
    set_enable(1'b1);
    random_traffic(200);
    drain();

    // both resets together
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(random_between(100, 400));
    #(0.37);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    apb.access(1'b0, REG_STATUS, '0, data, error, aborted);
    if (aborted || !error) fail("APB access right after both resets completed without PSLVERR");
    wait_status(0, 1'b1);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_TABLE_BASE, 32'h0);
    reg_write(REG_TABLE_BASE, {19'd0, table_base});
    set_enable(1'b1);
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_cycles(2);
    drain();
    clean_and_compare(1'b0);
  endtask

  // OPERATION SEQUENCES FROM FILES
  // tests/cases/cases.lst names one case file per line. A case file holds one item per line,
  // numbers in decimal, and '#' starts a comment:
  //   M <dest> <c0> <c1> <c2> <c3>   record in host memory before the case (class 0 first)
  //   L <min> <max>                  AXI read latency in cycles for the case
  //   C <cycle> <dest> <tc> <demand> check offered from that cycle of the case
  //   R <cycle> <dest> <tc> <credit> return offered from that cycle of the case
  // M and L take effect as they are read, so they belong ahead of the operations. Checks and
  // returns are offered in file order on their own port, each no earlier than its cycle, so a C
  // and an R of one cycle meet on one edge. Before each case the cache is cleaned and
  // invalidated, so every destination starts cold.
  task automatic run_case_file(input string name);
    int file;
    int fields;
    int line_number;
    int values [6];
    string line;
    string kind;
    int start;
    int first;
    int words;
    int operations;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", name));
      return;
    end
    clean_and_compare(1'b1);
    axi_settings(4, 12, 100, 1'b1);
    start = cycle + 10;
    line_number = 0;
    operations = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      end
      first = -1;
      words = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (!(line[i] inside {" ", "\t", "\n", "\r"}) && (i == 0 || line[i - 1] inside {" ", "\t"})) words++;
        if (first < 0 && !(line[i] inside {" ", "\t", "\n", "\r"})) first = i;
      end
      if (first < 0) continue;
      kind = line.substr(first, first);
      fields = -1;
      if (kind == "M" && words == 6) begin
        fields = $sscanf(line.substr(first + 1, line.len() - 1), "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]);
      end else if (kind == "L" && words == 3) begin
        fields = $sscanf(line.substr(first + 1, line.len() - 1), "%d %d", values[0], values[1]);
      end else if ((kind == "C" || kind == "R") && words == 5) begin
        fields = $sscanf(line.substr(first + 1, line.len() - 1), "%d %d %d %d", values[0], values[1], values[2], values[3]);
      end
      if (kind == "M" && fields == 5) begin
        model.forget(24'(values[0]));
        mem.poke(addr_of(24'(values[0])), {16'(values[4]), 16'(values[3]), 16'(values[2]), 16'(values[1])});
      end else if (kind == "L" && fields == 2) begin
        mem.read_latency_min = values[0];
        mem.read_latency_max = values[1];
      end else if (kind == "C" && fields == 4) begin
        check(24'(values[1]), 2'(values[2]), 16'(values[3]), start + values[0]);
        operations++;
      end else if (kind == "R" && fields == 4) begin
        give(24'(values[1]), 2'(values[2]), 16'(values[3]), start + values[0]);
        operations++;
      end else begin
        fail($sformatf("%s line %0d not understood: %s", name, line_number, line));
      end
    end
    $fclose(file);
    drain();
    $display("case %s: %0d operations", name, operations);
    if (operations == 0) fail($sformatf("case file %s holds no operation", name));
  endtask

  task automatic test_cases();
    int list;
    int count;
    string name;
    mem.init_mask = 16'hFFFF;
    axi_settings(4, 12, 100, 1'b1);
    bring_up(13'(random_below(8192)));
    answer_limit = 4000;
    list = $fopen("tests/cases/cases.lst", "r");
    if (list == 0) begin
      fail("cannot open tests/cases/cases.lst");
      return;
    end
    count = 0;
    while (!$feof(list)) begin
      name = "";
      if ($fscanf(list, "%s", name) != 1) break;
      if (name.len() == 0 || name[0] == "#") continue;
      run_case_file({"tests/cases/", name});
      count++;
    end
    $fclose(list);
    if (count == 0) fail("no case files listed");
    clean_and_compare(1'b0);
  endtask

  // One case of a run on its own, for debugging.
  task automatic test_alone(input string name);
    mem.init_mask = 16'h3FFF;
    axi_settings(4, 20, 100, 1'b1);
    bring_up(13'(random_below(8192)));
    answer_limit = 6000;
    case (name)
      "fenced_messages":   case_fenced_messages();
      "miss_queue_room":   case_miss_queue_room();
      "victim_queue_room": case_victim_queue_room();
      "return_burst":      case_return_burst();
      "check_burst":       case_check_burst();
      "fill_burst":        case_fill_burst();
      "full_fill_buffer":  case_full_fill_buffer(1);
      "idle_inputs":       case_idle_inputs();
      "clean_behind_fill":
        for (int park = 16; park < 20; park++) case_clean_behind_fill(0, park);
      default:             fail($sformatf("unknown case %s", name));
    endcase
    clean_and_compare(1'b0);
  endtask
