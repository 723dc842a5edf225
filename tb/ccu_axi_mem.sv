// AXI4 slave memory that holds the host record table and checks the master's side of the protocol.
module ccu_axi_mem #(
  parameter int ID_BITS = 6
) (
  input                      clk,
  input                      rst_n,
  input        [31:0]        cycle,

  input                      arvalid,
  output logic               arready,
  input        [39:0]        araddr,
  input        [ID_BITS-1:0] arid,
  output logic               rvalid,
  input                      rready,
  output logic [63:0]        rdata,
  output logic [1:0]         rresp,
  output logic [ID_BITS-1:0] rid,

  input                      awvalid,
  output logic               awready,
  input        [39:0]        awaddr,
  input                      wvalid,
  output logic               wready,
  input        [63:0]        wdata,
  input        [7:0]         wstrb,
  input                      wlast,
  output logic               bvalid,
  input                      bready,
  output logic [1:0]         bresp
);
  import ccu_tb_pkg::*;

  localparam int IDS = 1 << ID_BITS;
  localparam int HELD = 32'h7FFF_FFFF;

  typedef struct {
    logic [ID_BITS-1:0] id;
    logic [39:0]        addr;
    int                 due;
  } read_t;

  typedef struct {
    logic [39:0] addr;
    logic [63:0] data;
    int          due;
    logic [1:0]  resp;
  } write_t;

  // SETTINGS
  logic [12:0] base = '0;
  logic [63:0] seed = 64'h1;
  logic [15:0] init_mask = 16'hFFFF;        // class counters of untouched records
  int          ar_ready_pct = 100;
  int          aw_ready_pct = 100;
  int          w_ready_pct = 100;
  int          r_gap_pct = 0;
  int          read_latency_min = 4;
  int          read_latency_max = 4;
  int          write_latency_min = 2;
  int          write_latency_max = 2;
  bit          out_of_order = 1'b0;
  bit          hold_reads = 1'b0;            // no read data while set
  bit          block_ar = 1'b0;
  bit          block_aw = 1'b0;              // AWREADY and WREADY held low
  int          aw_passes = 0;                // AW handshakes still allowed while block_aw is set
  int          w_passes = 0;                 // W handshakes still allowed while block_aw is set
  bit          hold_responses = 1'b0;        // writes taken, BVALID held low
  bit          response_held [longint];      // record addresses whose write response is held
  bit          idle_noise = 1'b0;            // random R and B payload while RVALID or BVALID is low
  int          release_at [longint];         // record address to the first cycle its data may return
  int          read_errors [longint];        // error responses still to give per record
  int          write_errors [longint];
  logic [1:0]  read_error_resp = 2'b10;
  bit          trace = 1'b0;                 // print every transfer

  // RESULTS
  int          errors = 0;
  int          ar_count [longint];
  int          reads_total = 0;
  int          writes_total = 0;
  int          writes_per_bank [4] = '{0, 0, 0, 0};
  int          read_errors_sent = 0;
  int          write_errors_sent = 0;
  int          reads_outstanding_max = 0;
  logic [39:0] read_order [$];               // ARADDR of every read, in AR order
  int          r_stall_cycles = 0;           // cycles with RVALID high and RREADY low
  logic [39:0] written_addr [$];             // write backs for the bench to check
  logic [63:0] written_data [$];

  // STATE
  logic [63:0] words [longint];
  read_t       reads [$];
  bit          id_busy [IDS];
  logic [39:0] aw_queue [$];
  logic [63:0] w_queue [$];
  write_t      writes [$];
  read_t       r_current;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;
  logic [63:0] noise_state = 64'h6A09E667F3BCC909;

  logic        ar_stalled = 1'b0;
  logic        aw_stalled = 1'b0;
  logic        w_stalled = 1'b0;
  logic [39:0] ar_last_addr;
  logic [ID_BITS-1:0] ar_last_id;
  logic [39:0] aw_last_addr;
  logic [63:0] w_last_data;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = '0;
    rid = '0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = '0;
    foreach (id_busy[i]) id_busy[i] = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d axi: %s", cycle, text);
  endfunction

  function automatic int random_below(input int limit);
    random_state = xorshift(random_state);
    return (limit <= 1) ? 0 : int'(random_state[62:32] % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // MEMORY
  function automatic logic [63:0] peek(input logic [39:0] addr);
    logic [63:0] value;
    if (words.exists(longint'(addr[39:3]))) return words[longint'(addr[39:3])];
    value = mix64(seed ^ {24'd0, addr});
    return value & {4{init_mask}};
  endfunction

  function automatic void poke(input logic [39:0] addr, input logic [63:0] value);
    words[longint'(addr[39:3])] = value;
  endfunction

  function automatic int reads_of(input logic [39:0] addr);
    return ar_count.exists(longint'(addr)) ? ar_count[longint'(addr)] : 0;
  endfunction

  function automatic bit write_pending(input logic [39:0] addr);
    foreach (aw_queue[i]) if (aw_queue[i] == addr) return 1'b1;
    foreach (writes[i]) if (writes[i].addr == addr) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit read_pending(input logic [39:0] addr);
    foreach (reads[i]) if (reads[i].addr == addr) return 1'b1;
    if (rvalid && r_current.addr == addr) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int reads_waiting();
    return reads.size() + (rvalid ? 1 : 0);
  endfunction

  function automatic int writes_waiting();
    return aw_queue.size() + w_queue.size() + writes.size();
  endfunction

  function automatic void hold(input logic [39:0] addr);
    release_at[longint'(addr)] = HELD;
  endfunction

  function automatic void release_read(input logic [39:0] addr, input int at_cycle);
    release_at[longint'(addr)] = at_cycle;
  endfunction

  function automatic bit held(input logic [39:0] addr);
    if (hold_reads) return 1'b1;
    if (!release_at.exists(longint'(addr))) return 1'b0;
    return cycle < release_at[longint'(addr)];
  endfunction

  // MASTER RULES
  always @(posedge clk) begin
    if (!rst_n) begin
      if (arvalid || awvalid || wvalid || rready || bready)
        fail($sformatf("valid or ready high in reset: ar %b aw %b w %b r %b b %b", arvalid, awvalid, wvalid, rready, bready));
      ar_stalled <= 1'b0;
      aw_stalled <= 1'b0;
      w_stalled <= 1'b0;
    end else begin
      if (ar_stalled && (!arvalid || araddr != ar_last_addr || arid != ar_last_id))
        fail("read address changed or withdrawn before ARREADY");
      if (aw_stalled && (!awvalid || awaddr != aw_last_addr))
        fail("write address changed or withdrawn before AWREADY");
      if (w_stalled && (!wvalid || wdata != w_last_data))
        fail("write data changed or withdrawn before WREADY");
      ar_stalled <= arvalid && !arready;
      aw_stalled <= awvalid && !awready;
      w_stalled <= wvalid && !wready;
      ar_last_addr <= araddr;
      ar_last_id <= arid;
      aw_last_addr <= awaddr;
      w_last_data <= wdata;
    end
  end

  // CHANNELS
  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      aw_queue.delete();
      w_queue.delete();
      writes.delete();
      foreach (id_busy[i]) id_busy[i] = 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      serve_ar();
      serve_aw_w();
      serve_b();
      serve_r();
      arready <= !block_ar && random_below(100) < ar_ready_pct;
      awready <= (!block_aw || aw_passes > 0) && random_below(100) < aw_ready_pct;
      wready <= (!block_aw || w_passes > 0) && random_below(100) < w_ready_pct;
    end
  end

  task automatic serve_ar();
    read_t request;
    logic [23:0] dest;
    if (!(arvalid && arready)) return;
    dest = araddr[26:3];
    if (araddr[2:0] != 3'b000) fail($sformatf("ARADDR %h not aligned", araddr));
    if (araddr[39:27] != base) fail($sformatf("ARADDR %h outside the table at base %h", araddr, base));
    if (id_busy[arid]) fail($sformatf("ARID %0d reused while its read is outstanding", arid));
    if (arid[ID_BITS-1 -: 2] != hash_bank(dest)) fail($sformatf("ARID %0d does not name bank %0d of destination %h", arid, hash_bank(dest), dest));
    if (write_pending(araddr) || (awvalid && awaddr == araddr))
      fail($sformatf("read of %h sent before the write response of its own write back", araddr));
    if (trace) $display("trace %0d AR %h id %0d", cycle, araddr, arid);
    id_busy[arid] = 1'b1;
    read_order.push_back(araddr);
    request.id = arid;
    request.addr = araddr;
    request.due = cycle + random_between(read_latency_min, read_latency_max);
    reads.push_back(request);
    ar_count[longint'(araddr)] = reads_of(araddr) + 1;
    reads_total++;
    if (reads_waiting() > reads_outstanding_max) reads_outstanding_max = reads_waiting();
  endtask

  task automatic serve_r();
    int pick;
    int candidates [$];
    if (rvalid && rready) begin
      if (trace) $display("trace %0d R %h id %0d resp %0d", cycle, r_current.addr, r_current.id, rresp);
      id_busy[r_current.id] = 1'b0;
      rvalid <= 1'b0;
    end else if (rvalid) begin
      r_stall_cycles++;
      return;
    end

    // A beat presented below overrides the noise.
    if (idle_noise) begin
      noise_state = xorshift(noise_state);
      rdata <= noise_state;
      rid <= noise_state[ID_BITS-1:0];
      rresp <= noise_state[41:40];
    end

    if (random_below(100) < r_gap_pct) return;
    foreach (reads[i]) begin
      if (reads[i].due <= cycle && !held(reads[i].addr)) candidates.push_back(i);
    end
    if (candidates.size() == 0) return;
    pick = out_of_order ? candidates[random_below(candidates.size())] : candidates[0];
    r_current = reads[pick];
    reads.delete(pick);
    rvalid <= 1'b1;
    rid <= r_current.id;
    if (read_errors.exists(longint'(r_current.addr)) && read_errors[longint'(r_current.addr)] > 0) begin
      read_errors[longint'(r_current.addr)]--;
      read_errors_sent++;
      rresp <= read_error_resp;
      rdata <= mix64(random_state);
    end else begin
      rresp <= 2'b00;
      rdata <= peek(r_current.addr);
    end
  endtask

  task automatic serve_aw_w();
    write_t write;
    if (awvalid && awready) begin
      if (awaddr[2:0] != 3'b000) fail($sformatf("AWADDR %h not aligned", awaddr));
      if (awaddr[39:27] != base) fail($sformatf("AWADDR %h outside the table at base %h", awaddr, base));
      if (read_pending(awaddr)) fail($sformatf("write back of %h while a read of it is outstanding", awaddr));
      aw_queue.push_back(awaddr);
      if (block_aw && aw_passes > 0) aw_passes--;
    end
    if (wvalid && wready) begin
      if (wstrb != 8'hFF) fail($sformatf("WSTRB %h", wstrb));
      if (!wlast) fail("WLAST low on a single-beat write");
      w_queue.push_back(wdata);
      if (block_aw && w_passes > 0) w_passes--;
    end
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      write.addr = aw_queue.pop_front();
      write.data = w_queue.pop_front();
      write.due = cycle + random_between(write_latency_min, write_latency_max);
      write.resp = 2'b00;
      if (write_errors.exists(longint'(write.addr)) && write_errors[longint'(write.addr)] > 0) begin
        write_errors[longint'(write.addr)]--;
        write.resp = 2'b10;
      end
      if (trace) $display("trace %0d W %h data %h", cycle, write.addr, write.data);
      writes.push_back(write);
      written_addr.push_back(write.addr);
      written_data.push_back(write.data);
      writes_per_bank[hash_bank(write.addr[26:3])]++;
      writes_total++;
    end
  endtask

  // A write lands in memory with its response, so a read that passes the response sees old data.
  task automatic serve_b();
    if (bvalid && bready) begin
      if (trace) $display("trace %0d B %h resp %0d", cycle, writes[0].addr, writes[0].resp);
      if (writes[0].resp == 2'b00) begin
        poke(writes[0].addr, writes[0].data);
      end else begin
        write_errors_sent++;
      end
      void'(writes.pop_front());
      bvalid <= 1'b0;
    end else if (bvalid) begin
      return;
    end
    if (idle_noise) begin
      noise_state = xorshift(noise_state);
      bresp <= noise_state[51:50];
    end
    if (writes.size() > 0 && writes[0].due <= cycle && !hold_responses && !response_held.exists(longint'(writes[0].addr))) begin
      bvalid <= 1'b1;
      bresp <= writes[0].resp;
    end
  endtask

endmodule
