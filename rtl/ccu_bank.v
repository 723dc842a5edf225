// One 4-way, 128-set bank of the credit cache with its read-modify-write pipeline.
module ccu_bank (
  clk,
  rst_n,
  op_ret_valid,
  op_ret_set,
  op_ret_tag,
  op_ret_tc,
  op_ret_credit,
  op_chk_valid,
  op_chk_set,
  op_chk_tag,
  op_chk_tc,
  op_chk_demand,
  op_chk_ctag,
  fill_valid,
  fill_entry,
  fill_error,
  fill_data,
  msg_credit,
  ans_credit,
  vic_credit,
  clean_start,
  clean_invalidate,
  scan_en,
  test_mode,
  scan_in,
  op_credit,
  fill_credit,
  ans_valid,
  ans_ctag,
  ans_grant,
  ans_error,
  msg_valid,
  msg_victim,
  msg_set,
  msg_tag,
  msg_entry,
  msg_data,
  hit_pulse,
  miss_pulse,
  ready,
  idle,
  clean_busy,
  scan_out
);

/* verilator lint_off UNUSEDPARAM */
`include "ccu_params.vh"
/* verilator lint_on UNUSEDPARAM */

  input                   clk;
  input                   rst_n;
  input                   op_ret_valid;
  input  [SET_BITS-1:0]   op_ret_set;
  input  [TAG_BITS-1:0]   op_ret_tag;
  input  [1:0]            op_ret_tc;
  input  [15:0]           op_ret_credit;
  input                   op_chk_valid;
  input  [SET_BITS-1:0]   op_chk_set;
  input  [TAG_BITS-1:0]   op_chk_tag;
  input  [1:0]            op_chk_tc;
  input  [15:0]           op_chk_demand;
  input  [11:0]           op_chk_ctag;
  input                   fill_valid;
  input  [ENTRY_BITS-1:0] fill_entry;
  input                   fill_error;
  input  [63:0]           fill_data;
  input                   msg_credit;
  input                   ans_credit;
  input                   vic_credit;
  input                   clean_start;
  input                   clean_invalidate;
  input                   scan_en;
  input                   test_mode;        // no reset synchronizer in the bank
  input  [1:0]            scan_in;          // chains are stitched in layout
  output                  op_credit;
  output                  fill_credit;
  output                  ans_valid;
  output [11:0]           ans_ctag;
  output                  ans_grant;
  output                  ans_error;
  output                  msg_valid;
  output                  msg_victim;
  output [SET_BITS-1:0]   msg_set;
  output [TAG_BITS-1:0]   msg_tag;
  output [ENTRY_BITS-1:0] msg_entry;
  output [63:0]           msg_data;
  output                  hit_pulse;
  output                  miss_pulse;
  output                  ready;
  output                  idle;
  output                  clean_busy;
  output [1:0]            scan_out;

  // Operation word {check, set, tag, tc, amount, ctag}
  localparam OP_BITS    = 53;
  localparam LINE_BITS  = SET_BITS + TAG_BITS;
  localparam COUNT_BITS = $clog2(MSHR_ENTRIES + 1);
  localparam MSG_BITS   = $clog2(MSG_BUF_DEPTH + 1);
  localparam ANS_BITS   = $clog2(ANS_BUF_DEPTH + 1);
  localparam VIC_BITS   = $clog2(VIC_CREDITS + 1);

  localparam [MSG_BITS-1:0] MSG_FULL = MSG_BUF_DEPTH;
  localparam [ANS_BITS-1:0] ANS_FULL = ANS_BUF_DEPTH;
  localparam [VIC_BITS-1:0] VIC_FULL = VIC_CREDITS;

  // RESET
  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // LINK INPUT REGISTERS
  reg               ret_valid_q;
  reg               chk_valid_q;
  reg [OP_BITS-1:0] ret_word_q;
  reg [OP_BITS-1:0] chk_word_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      ret_valid_q <= 1'b0;
      chk_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= op_ret_valid;
      chk_valid_q <= op_chk_valid;
    end
  end

  always @(posedge clk) begin
    ret_word_q <= {1'b0, op_ret_set, op_ret_tag, op_ret_tc, op_ret_credit, 12'd0};
    chk_word_q <= {1'b1, op_chk_set, op_chk_tag, op_chk_tc, op_chk_demand, op_chk_ctag};
  end

  // INPUT BUFFER
  wire               new_valid;
  wire [OP_BITS-1:0] new_word;
  wire               issue_new;

  ccu_bank_in_buf #(
    .WIDTH (OP_BITS),
    .DEPTH (IN_BUF_DEPTH)
  ) u_in_buf (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .ret_valid  (ret_valid_q),
    .ret_data   (ret_word_q),
    .chk_valid  (chk_valid_q),
    .chk_data   (chk_word_q),
    .pop        (issue_new),
    .head_valid (new_valid),
    .head_data  (new_word)
  );

  // FILL BUFFER
  localparam FILL_BITS = ENTRY_BITS + 1 + 64;

  wire [FILL_BITS-1:0]                fill_head;
  wire                                fill_empty;
  wire                                fill_full;
  wire [$clog2(FILL_BUF_DEPTH+1)-1:0] fill_count;
  wire                                fill_load;

  ccu_fifo #(
    .WIDTH (FILL_BITS),
    .DEPTH (FILL_BUF_DEPTH)
  ) u_fill_buf (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .push      (fill_valid),
    .push_data ({fill_entry, fill_error, fill_data}),
    .pop       (fill_load),
    .head      (fill_head),
    .empty     (fill_empty),
    .full      (fill_full),
    .count     (fill_count)
  );

  wire [ENTRY_BITS-1:0] fill_head_entry = fill_head[FILL_BITS-1 -: ENTRY_BITS];

  // STAGE FLAGS
  reg b1_new;
  reg b1_replay;
  reg b1_fill;
  reg b1_clean;
  reg b2_new;
  reg b2_replay;
  reg b2_fill;
  reg b2_clean;
  reg b3_new;
  reg b3_replay;
  reg b3_fill;
  reg b3_clean;
  reg b4_new;
  reg b4_replay;
  reg b4_fill;
  reg b4_clean;
  reg h1_step;                              // fill or clean step one cycle after B4

  wire b1_valid = b1_new || b1_replay || b1_fill || b1_clean;
  wire b2_valid = b2_new || b2_replay || b2_fill || b2_clean;
  wire b3_valid = b3_new || b3_replay || b3_fill || b3_clean;
  wire b4_valid = b4_new || b4_replay || b4_fill || b4_clean;

  reg  [OP_BITS-1:0]  b1_word;
  reg  [OP_BITS-1:0]  b2_word;
  reg  [OP_BITS-1:0]  b3_word;
  reg  [LINE_BITS-1:0] b4_line;
  reg  [LINE_BITS-1:0] h1_line;

  wire [SET_BITS-1:0]  b1_set  = b1_word[51:45];
  wire [LINE_BITS-1:0] b1_line = b1_word[51:30];
  wire [SET_BITS-1:0]  b2_set  = b2_word[51:45];
  wire [LINE_BITS-1:0] b2_line = b2_word[51:30];
  wire [SET_BITS-1:0]  b3_set  = b3_word[51:45];
  wire [LINE_BITS-1:0] b3_line = b3_word[51:30];
  wire [SET_BITS-1:0]  b4_set  = b4_line[LINE_BITS-1 -: SET_BITS];
  wire [SET_BITS-1:0]  h1_set  = h1_line[LINE_BITS-1 -: SET_BITS];

  // FILL REGISTER
  // A fill leaves the buffer into this register, where it waits at B0 with
  // the line of its primary entry. Its data stays here until it leaves B3,
  // and the next fill is loaded only then.
  wire [LINE_BITS-1:0] primary_line;
  wire [3:0]           pinned;
  reg                  fill_waiting_q;
  reg [LINE_BITS-1:0]  fill_line_q;
  reg                  fill_error_q;
  reg [63:0]           fill_data_q;
  wire                 issue_fill;
  wire [SET_BITS-1:0]  fill_set = fill_line_q[LINE_BITS-1 -: SET_BITS];

  assign fill_load = !fill_empty && !fill_waiting_q && !b1_fill && !b2_fill;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      fill_waiting_q <= 1'b0;
    end else if (fill_load) begin
      fill_waiting_q <= 1'b1;
    end else if (issue_fill) begin
      fill_waiting_q <= 1'b0;
    end
  end

  wire fill_clk;

  ccu_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_load),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always @(posedge fill_clk) begin
    fill_line_q  <= primary_line;
    fill_error_q <= fill_head[64];
    fill_data_q  <= fill_head[63:0];
  end

  // The pinned ways are registered, so a fill issues only once the mask has
  // been taken for the fill now in the register.
  reg [3:0] fill_pinned_q;
  reg       fill_fresh_q;

  always @(posedge clk) begin
    fill_pinned_q <= pinned;
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      fill_fresh_q <= 1'b0;
    end else begin
      fill_fresh_q <= fill_waiting_q && !issue_fill;
    end
  end

  // MISS-STATUS ENTRIES
  wire [MSHR_ENTRIES-1:0] lookup_match;
  wire                    lookup_ready;
  wire                    lookup_error;
  wire [ENTRY_BITS-1:0]   alloc_index;
  wire [COUNT_BITS-1:0]   free_count;
  wire                    replay_valid;
  wire [ENTRY_BITS-1:0]   replay_index;
  wire [OP_BITS-1:0]      replay_word;
  wire                    replay_error;
  wire                    entries_busy;
  wire                    issue_replay;

  reg                     b3_alloc;
  reg                     b3_state_ready;
  reg                     b3_state_error;
  reg  [3:0]              b3_way;
  reg  [ENTRY_BITS-1:0]   b3_entry;
  reg  [MSHR_ENTRIES-1:0] b3_match;
  reg                     b3_error;
  wire [1:0]              b3_way_index = {b3_way[2] || b3_way[3], b3_way[1] || b3_way[3]};

  ccu_bank_mshr #(
    .ENTRIES    (MSHR_ENTRIES),
    .INDEX_BITS (ENTRY_BITS),
    .COUNT_BITS (COUNT_BITS)
  ) u_mshr (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .lookup_line  (b1_line),
    .match        (lookup_match),
    .match_ready  (lookup_ready),
    .match_error  (lookup_error),
    .alloc        (b3_alloc),
    .alloc_data   (b3_word),
    .alloc_ready  (b3_state_ready),
    .alloc_error  (b3_state_error),
    .alloc_way    (b3_way_index),
    .alloc_index  (alloc_index),
    .free_count   (free_count),
    .retire       (b3_replay),
    .retire_index (b3_entry),
    .mark         (b3_fill),
    .mark_entries (b3_match),
    .mark_error   (b3_error),
    .mark_way     (b3_way_index),
    .replay_issue (issue_replay),
    .replay_valid (replay_valid),
    .replay_index (replay_index),
    .replay_data  (replay_word),
    .replay_error (replay_error),
    .pin_set      (fill_set),
    .pinned       (pinned),
    .fill_index   (fill_head_entry),
    .fill_line    (primary_line),
    .busy         (entries_busy)
  );

  // TAG CLEAR WALK
  reg                walk_active_q;
  reg [SET_BITS-1:0] walk_set_q;
  reg                ready_q;
  reg                tag_write_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      walk_active_q <= 1'b1;
      walk_set_q    <= {SET_BITS{1'b0}};
    end else if (walk_active_q) begin
      walk_set_q <= walk_set_q + 1'b1;
      if (&walk_set_q) begin
        walk_active_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      ready_q <= 1'b0;
    end else if (!walk_active_q && !tag_write_q) begin
      ready_q <= 1'b1;
    end
  end

  // CLEAN WALKER
  // Steps run way by way through all sets, so two steps in a row never
  // share a set and never wait for each other.
  reg                clean_active_q;
  reg [8:0]          clean_step_q;
  reg                clean_invalidate_q;
  reg                last_clean_q;
  wire               issue_clean;
  wire [SET_BITS-1:0] clean_set = clean_step_q[6:0];
  wire [1:0]         clean_way = clean_step_q[8:7];

  always @(posedge clk) begin
    if (!rst_n_q) begin
      clean_active_q     <= 1'b0;
      clean_step_q       <= 9'd0;
      clean_invalidate_q <= 1'b0;
    end else if (clean_start && !clean_active_q) begin
      clean_active_q     <= 1'b1;
      clean_step_q       <= 9'd0;
      clean_invalidate_q <= clean_invalidate;
    end else if (issue_clean) begin
      clean_step_q <= clean_step_q + 1'b1;
      if (&clean_step_q) begin
        clean_active_q <= 1'b0;
      end
    end
  end

  // CREDITS
  reg  [MSG_BITS-1:0] msg_credits_q;
  reg  [ANS_BITS-1:0] ans_credits_q;
  reg  [VIC_BITS-1:0] vic_credits_q;
  reg                 b3_miss;
  reg                 b3_victim;
  reg                 b3_answer;
  wire                b3_check = b3_word[52];

  wire msg_take = issue_new || issue_fill || issue_clean;
  wire ans_take = (issue_new && new_word[52]) || (issue_replay && replay_word[52]);
  wire vic_take = issue_fill || issue_clean;

  reg msg_credit_q;
  reg ans_credit_q;
  reg vic_credit_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      msg_credit_q <= 1'b0;
      ans_credit_q <= 1'b0;
      vic_credit_q <= 1'b0;
    end else begin
      msg_credit_q <= msg_credit;
      ans_credit_q <= ans_credit;
      vic_credit_q <= vic_credit;
    end
  end

  // Steps that send nothing give their credits back as they enter B4. The
  // late take from the issue logic selects between two precomputed counts.
  wire msg_back = (b3_new || b3_fill || b3_clean) && !b3_miss && !b3_victim;
  wire ans_back = (b3_new || b3_replay) && b3_check && !b3_answer;
  wire vic_back = (b3_fill || b3_clean) && !b3_victim;

  wire [MSG_BITS-1:0] msg_kept = msg_credits_q
                                 + {{(MSG_BITS-1){1'b0}}, msg_credit_q}
                                 + {{(MSG_BITS-1){1'b0}}, msg_back};
  wire [ANS_BITS-1:0] ans_kept = ans_credits_q
                                 + {{(ANS_BITS-1){1'b0}}, ans_credit_q}
                                 + {{(ANS_BITS-1){1'b0}}, ans_back};
  wire [VIC_BITS-1:0] vic_kept = vic_credits_q
                                 + {{(VIC_BITS-1){1'b0}}, vic_credit_q}
                                 + {{(VIC_BITS-1){1'b0}}, vic_back};

  always @(posedge clk) begin
    if (!rst_n_q) begin
      msg_credits_q <= MSG_FULL;
      ans_credits_q <= ANS_FULL;
      vic_credits_q <= VIC_FULL;
    end else begin
      msg_credits_q <= msg_take ? msg_kept - 1'b1 : msg_kept;
      ans_credits_q <= ans_take ? ans_kept - 1'b1 : ans_kept;
      vic_credits_q <= vic_take ? vic_kept - 1'b1 : vic_kept;
    end
  end

  wire msg_ok = (msg_credits_q != {MSG_BITS{1'b0}});
  wire ans_ok = (ans_credits_q != {ANS_BITS{1'b0}});
  wire vic_ok = (vic_credits_q != {VIC_BITS{1'b0}});

  // B0 ISSUE
  // A replay, a fill or a clean step and the head of the input buffer wait
  // here in their own registers. One of them enters B1 per cycle.
  wire [SET_BITS-1:0] replay_set = replay_word[51:45];
  wire [SET_BITS-1:0] new_set    = new_word[51:45];

  // sets held by a fill or clean step from B1 to one cycle after its write
  wire replay_blocked = (b1_fill || b1_clean) && (b1_set == replay_set)
                     || (b2_fill || b2_clean) && (b2_set == replay_set)
                     || (b3_fill || b3_clean) && (b3_set == replay_set)
                     || (b4_fill || b4_clean) && (b4_set == replay_set)
                     || h1_step && (h1_set == replay_set);

  wire new_blocked = (b1_fill || b1_clean) && (b1_set == new_set)
                  || (b2_fill || b2_clean) && (b2_set == new_set)
                  || (b3_fill || b3_clean) && (b3_set == new_set)
                  || (b4_fill || b4_clean) && (b4_set == new_set)
                  || h1_step && (h1_set == new_set)
                  || fill_waiting_q && (fill_set == new_set)
                  || clean_active_q && (clean_set == new_set);

  // sets with anything from B1 to B4
  wire fill_blocked = b1_valid && (b1_set == fill_set)
                   || b2_valid && (b2_set == fill_set)
                   || b3_valid && (b3_set == fill_set)
                   || b4_valid && (b4_set == fill_set);

  wire clean_blocked = b1_valid && (b1_set == clean_set)
                    || b2_valid && (b2_set == clean_set)
                    || b3_valid && (b3_set == clean_set)
                    || b4_valid && (b4_set == clean_set);

  // New operations may all miss, so each one in flight keeps an entry back.
  wire [COUNT_BITS-1:0] new_in_flight = {{(COUNT_BITS-1){1'b0}}, b1_new}
                                      + {{(COUNT_BITS-1){1'b0}}, b2_new}
                                      + {{(COUNT_BITS-1){1'b0}}, b3_new};
  wire entry_room = (free_count > new_in_flight);

  wire fill_way_free = fill_error_q || !(&fill_pinned_q);

  wire replay_go = ready_q && replay_valid && !replay_blocked && (!replay_word[52] || ans_ok);
  wire fill_go   = ready_q && fill_fresh_q && fill_way_free && !fill_blocked && msg_ok && vic_ok;
  wire clean_go  = ready_q && clean_active_q && !clean_blocked && msg_ok && vic_ok;
  wire new_go    = ready_q && new_valid && !new_blocked && entry_room && msg_ok
                   && (!new_word[52] || ans_ok);

  // Clean steps give every other slot to new operations.
  assign issue_replay = replay_go;
  assign issue_fill   = !replay_go && fill_go;
  assign issue_clean  = !replay_go && !fill_go && clean_go && (!new_go || !last_clean_q);
  assign issue_new    = !replay_go && !fill_go && !issue_clean && new_go;

  wire issue_any = issue_replay || issue_fill || issue_clean || issue_new;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      last_clean_q <= 1'b0;
    end else if (issue_any) begin
      last_clean_q <= issue_clean;
    end
  end

  // B1 REGISTERS
  reg [ENTRY_BITS-1:0] b1_entry;
  reg                  b1_error;
  reg [1:0]            b1_way;
  reg                  b1_invalidate;
  reg [3:0]            b1_pinned;

  wire [OP_BITS-1:0] fill_word  = {1'b0, fill_line_q, 30'd0};
  wire [OP_BITS-1:0] clean_word = {1'b0, clean_set, {TAG_BITS{1'b0}}, 30'd0};
  wire [OP_BITS-1:0] issue_word = ({OP_BITS{issue_replay}} & replay_word)
                                | ({OP_BITS{issue_new}} & new_word)
                                | ({OP_BITS{issue_fill}} & fill_word)
                                | ({OP_BITS{issue_clean}} & clean_word);

  always @(posedge clk) begin
    if (!rst_n_q) begin
      b1_new    <= 1'b0;
      b1_replay <= 1'b0;
      b1_fill   <= 1'b0;
      b1_clean  <= 1'b0;
    end else begin
      b1_new    <= issue_new;
      b1_replay <= issue_replay;
      b1_fill   <= issue_fill;
      b1_clean  <= issue_clean;
    end
  end

  wire b1_clk;

  ccu_clock_gate u_b1_gate (
    .clk       (clk),
    .enable    (issue_any),
    .scan_en   (scan_en),
    .gated_clk (b1_clk)
  );

  always @(posedge b1_clk) begin
    b1_word       <= issue_word;
    b1_entry      <= replay_index;
    b1_error      <= (issue_replay && replay_error) || (issue_fill && fill_error_q);
    b1_way        <= clean_way;
    b1_invalidate <= clean_invalidate_q;
    b1_pinned     <= fill_pinned_q;
  end

  // B1 WORK
  // Both SRAMs are read at the set, the line is compared with every entry
  // and the pseudo-LRU victim is chosen among the ways that are not pinned.
  wire [3:0] set_dirty;
  wire [2:0] set_lru;
  wire [3:0] allowed = ~b1_pinned;

  wire lower_allowed = allowed[0] || allowed[1];
  wire upper_allowed = allowed[2] || allowed[3];
  wire lru_upper     = upper_allowed && (set_lru[0] || !lower_allowed);
  wire lru_lower_odd = allowed[1] && (set_lru[1] || !allowed[0]);
  wire lru_upper_odd = allowed[3] && (set_lru[2] || !allowed[2]);

  wire [3:0] lru_victim = lru_upper ? {lru_upper_odd, !lru_upper_odd, 2'b00}
                                    : {2'b00, lru_lower_odd, !lru_lower_odd};

  // B2 REGISTERS
  reg [ENTRY_BITS-1:0]   b2_entry;
  reg                    b2_error;
  reg [1:0]              b2_way;
  reg                    b2_invalidate;
  reg [MSHR_ENTRIES-1:0] b2_match;
  reg                    b2_match_any;
  reg                    b2_match_ready;
  reg                    b2_match_error;
  reg [3:0]              b2_dirty;
  reg [3:0]              b2_lru_victim;
  reg [3:0]              b2_allowed;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      b2_new    <= 1'b0;
      b2_replay <= 1'b0;
      b2_fill   <= 1'b0;
      b2_clean  <= 1'b0;
    end else begin
      b2_new    <= b1_new;
      b2_replay <= b1_replay;
      b2_fill   <= b1_fill;
      b2_clean  <= b1_clean;
    end
  end

  wire b2_clk;

  ccu_clock_gate u_b2_gate (
    .clk       (clk),
    .enable    (b1_valid),
    .scan_en   (scan_en),
    .gated_clk (b2_clk)
  );

  always @(posedge b2_clk) begin
    b2_word        <= b1_word;
    b2_entry       <= b1_entry;
    b2_error       <= b1_error;
    b2_way         <= b1_way;
    b2_invalidate  <= b1_invalidate;
    b2_match       <= lookup_match;
    b2_match_any   <= |lookup_match;
    b2_match_ready <= lookup_ready;
    b2_match_error <= lookup_error;
    b2_dirty       <= set_dirty;
    b2_lru_victim  <= lru_victim;
    b2_allowed     <= allowed;
  end

  // B2 TAG COMPARE
  wire [63:0] tag_word;
  wire [63:0] data_word [0:WAYS-1];
  wire [3:0]  way_valid;
  wire [3:0]  hit_way;
  wire [TAG_BITS-1:0] way_tag [0:WAYS-1];
  wire [TAG_BITS-1:0] b2_tag = b2_word[44:30];

  genvar w;
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_compare
      assign way_valid[w] = tag_word[16*w+15];
      assign way_tag[w]   = tag_word[16*w +: TAG_BITS];
      assign hit_way[w]   = way_valid[w] && (way_tag[w] == b2_tag);
    end
  endgenerate

  wire hit = |hit_way;

  // B2 PARK AND MISS
  // An operation parks behind a waiting entry of its line or behind an older
  // operation of its line in B3 or B4 that missed or parked, since neither of
  // those has been seen by the entry compare in B1.
  reg  b3_writes;
  reg  b4_writes;
  reg  b4_alloc;
  reg  b4_state_ready;
  reg  b4_state_error;
  reg  h1_writes;

  wire same_b3 = (b2_line == b3_line);
  wire same_b4 = (b2_line == b4_line);
  wire same_h1 = (b2_line == h1_line);

  wire ahead_b3 = b3_alloc && same_b3;
  wire ahead_b4 = b4_alloc && same_b4;
  wire park     = b2_new && (b2_match_any || ahead_b3 || ahead_b4);

  wire state_ready = ahead_b3 ? b3_state_ready : (ahead_b4 ? b4_state_ready : b2_match_ready);
  wire state_error = ahead_b3 ? b3_state_error : (ahead_b4 ? b4_state_error : b2_match_error);

  wire served = (b2_new && !park) || (b2_replay && !b2_error);
  wire writes = served && hit;
  wire miss   = b2_new && !park && !hit;
  wire answer = b2_word[52] && (writes || (b2_replay && b2_error));

  // B2 FORWARD SELECT
  // Forwarding matches on the line, so a whole record written by one of the
  // three older operations is taken and the SRAM word of the same edge is not.
  wire forward_b3 = b3_writes && same_b3;
  wire forward_b4 = b4_writes && same_b4;
  wire forward_h1 = h1_writes && same_h1;

  wire [4:0] select_record = b2_fill ? 5'b10000
                           : {1'b0,
                              !forward_b3 && !forward_b4 && !forward_h1,
                              !forward_b3 && !forward_b4 && forward_h1,
                              !forward_b3 && forward_b4,
                              forward_b3};

  wire [3:0]  class_onehot = (b2_new || b2_replay) ? (4'b0001 << b2_word[29:28]) : 4'b0000;
  wire [15:0] select_operand = {{4{select_record[3]}} & class_onehot,
                                {4{select_record[2]}} & class_onehot,
                                {4{select_record[1]}} & class_onehot,
                                {4{select_record[0]}} & class_onehot};

  // B2 VICTIM
  // A fill takes an invalid way that is not pinned, else the pseudo-LRU way.
  wire [3:0] empty_way    = ~way_valid & b2_allowed;
  wire [3:0] first_empty  = empty_way & (~empty_way + 4'd1);
  wire [3:0] victim_way   = (|empty_way) ? first_empty : b2_lru_victim;
  wire [3:0] clean_onehot = 4'b0001 << b2_way;
  wire [3:0] record_way   = b2_fill ? victim_way : (b2_clean ? clean_onehot : hit_way);

  reg [63:0]         record_read;
  reg [TAG_BITS-1:0] victim_tag;
  integer            r;

  always @* begin
    record_read = 64'd0;
    victim_tag  = {TAG_BITS{1'b0}};
    for (r = 0; r < WAYS; r = r + 1) begin
      record_read = record_read | ({64{record_way[r]}} & data_word[r]);
      victim_tag  = victim_tag | ({TAG_BITS{record_way[r]}} & way_tag[r]);
    end
  end

  wire victim_dirty = |(record_way & way_valid & b2_dirty);
  wire victim       = ((b2_fill && !b2_error) || b2_clean) && victim_dirty;

  // B3 REGISTERS
  reg                b3_first_hit;
  reg                b3_answer_error;
  reg                b3_invalidate;
  reg [TAG_BITS-1:0] b3_victim_tag;
  reg [63:0]         b3_record;
  reg [4:0]          b3_select_record;
  reg [15:0]         b3_select_operand;
  reg [3:0]          b3_class;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      b3_new          <= 1'b0;
      b3_replay       <= 1'b0;
      b3_fill         <= 1'b0;
      b3_clean        <= 1'b0;
      b3_writes       <= 1'b0;
      b3_alloc        <= 1'b0;
      b3_miss         <= 1'b0;
      b3_state_ready  <= 1'b0;
      b3_state_error  <= 1'b0;
      b3_answer       <= 1'b0;
      b3_answer_error <= 1'b0;
      b3_victim       <= 1'b0;
      b3_first_hit    <= 1'b0;
    end else begin
      b3_new          <= b2_new;
      b3_replay       <= b2_replay;
      b3_fill         <= b2_fill;
      b3_clean        <= b2_clean;
      b3_writes       <= writes;
      b3_alloc        <= park || miss;
      b3_miss         <= miss;
      b3_state_ready  <= park && state_ready;
      b3_state_error  <= park && state_error;
      b3_answer       <= answer;
      b3_answer_error <= b2_replay && b2_error;
      b3_victim       <= victim;
      b3_first_hit    <= b2_new && !park && hit;
    end
  end

  wire b3_clk;

  ccu_clock_gate u_b3_gate (
    .clk       (clk),
    .enable    (b2_valid),
    .scan_en   (scan_en),
    .gated_clk (b3_clk)
  );

  always @(posedge b3_clk) begin
    b3_word           <= b2_word;
    b3_entry          <= b2_entry;
    b3_error          <= b2_error;
    b3_invalidate     <= b2_invalidate;
    b3_match          <= b2_match;
    b3_way            <= record_way;
    b3_victim_tag     <= victim_tag;
    b3_record         <= record_read;
    b3_select_record  <= select_record;
    b3_select_operand <= select_operand;
    b3_class          <= class_onehot;
  end

  // B3 UPDATE LOOP
  reg  [63:0] b4_record;
  reg  [63:0] h1_record;
  reg  [63:0] h2_record;
  wire [63:0] record_next;
  wire        grant;

  ccu_bank_update u_update (
    .record_b4      (b4_record),
    .record_h1      (h1_record),
    .record_h2      (h2_record),
    .record_sram    (b3_record),
    .record_fill    (fill_data_q),
    .select_record  (b3_select_record),
    .select_operand (b3_select_operand),
    .class_onehot   (b3_class),
    .is_check       (b3_check),
    .amount         (b3_word[27:12]),
    .record_next    (record_next),
    .grant          (grant)
  );

  // B4 REGISTERS
  reg       b4_install;
  reg       b4_return;
  reg       b4_grant;
  reg [3:0] b4_way;
  reg [3:0] data_write_q;

  wire b3_install = b3_fill && !b3_error;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      b4_new         <= 1'b0;
      b4_replay      <= 1'b0;
      b4_fill        <= 1'b0;
      b4_clean       <= 1'b0;
      b4_writes      <= 1'b0;
      b4_alloc       <= 1'b0;
      b4_state_ready <= 1'b0;
      b4_state_error <= 1'b0;
      b4_install     <= 1'b0;
      data_write_q   <= 4'd0;
    end else begin
      b4_new         <= b3_new;
      b4_replay      <= b3_replay;
      b4_fill        <= b3_fill;
      b4_clean       <= b3_clean;
      b4_writes      <= b3_writes;
      b4_alloc       <= b3_alloc;
      b4_state_ready <= b3_state_ready;
      b4_state_error <= b3_state_error;
      b4_install     <= b3_install;
      data_write_q   <= {4{b3_writes || b3_install}} & b3_way;
    end
  end

  wire b4_clk;

  ccu_clock_gate u_b4_gate (
    .clk       (clk),
    .enable    (b3_valid),
    .scan_en   (scan_en),
    .gated_clk (b4_clk)
  );

  always @(posedge b4_clk) begin
    b4_line   <= b3_line;
    b4_way    <= b3_way;
    b4_return <= !b3_check;
    b4_grant  <= grant;
    b4_record <= record_next;
  end

  // The SRAM write ports and the history take their own copy of the record,
  // loaded only for a write, so the register in the update loop drives only
  // the loop.
  reg [63:0] write_record;
  wire       write_clk;

  ccu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (b3_writes || b3_install),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always @(posedge write_clk) begin
    write_record <= record_next;
  end

  // ANSWER
  reg        ans_valid_q;
  reg [11:0] ans_ctag_q;
  reg        ans_grant_q;
  reg        ans_error_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      ans_valid_q <= 1'b0;
      ans_ctag_q  <= 12'd0;
      ans_grant_q <= 1'b0;
      ans_error_q <= 1'b0;
    end else begin
      ans_valid_q <= b3_answer;
      if (b3_answer) begin
        ans_ctag_q  <= b3_word[11:0];
        ans_grant_q <= grant && !b3_answer_error;
        ans_error_q <= b3_answer_error;
      end
    end
  end

  // MESSAGE
  reg                  msg_valid_q;
  reg                  msg_victim_q;
  reg [SET_BITS-1:0]   msg_set_q;
  reg [TAG_BITS-1:0]   msg_tag_q;
  reg [ENTRY_BITS-1:0] msg_entry_q;
  reg [63:0]           msg_data_q;
  reg                  hit_pulse_q;
  reg                  miss_pulse_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      msg_valid_q  <= 1'b0;
      msg_victim_q <= 1'b0;
      msg_set_q    <= {SET_BITS{1'b0}};
      msg_tag_q    <= {TAG_BITS{1'b0}};
      msg_entry_q  <= {ENTRY_BITS{1'b0}};
      hit_pulse_q  <= 1'b0;
      miss_pulse_q <= 1'b0;
    end else begin
      msg_valid_q  <= b3_miss || b3_victim;
      hit_pulse_q  <= b3_first_hit;
      miss_pulse_q <= b3_miss;
      if (b3_miss || b3_victim) begin
        msg_victim_q <= b3_victim;
        msg_set_q    <= b3_set;
        msg_tag_q    <= b3_victim ? b3_victim_tag : b3_line[TAG_BITS-1:0];
        msg_entry_q  <= alloc_index;
      end
    end
  end

  wire victim_clk;

  ccu_clock_gate u_victim_gate (
    .clk       (clk),
    .enable    (b3_victim),
    .scan_en   (scan_en),
    .gated_clk (victim_clk)
  );

  always @(posedge victim_clk) begin
    msg_data_q <= b3_record;
  end

  // TAG WRITE
  // The tag walk after reset and the fills and clean steps share one set of
  // write registers in front of the tag SRAM.
  reg [SET_BITS-1:0] tag_write_set_q;
  reg [3:0]          tag_write_way_q;
  reg [15:0]         tag_write_field_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      tag_write_q       <= 1'b0;
      tag_write_set_q   <= {SET_BITS{1'b0}};
      tag_write_way_q   <= 4'd0;
      tag_write_field_q <= 16'd0;
    end else if (walk_active_q) begin
      tag_write_q       <= 1'b1;
      tag_write_set_q   <= walk_set_q;
      tag_write_way_q   <= 4'b1111;
      tag_write_field_q <= 16'd0;
    end else begin
      tag_write_q       <= b3_install || (b3_clean && b3_invalidate);
      tag_write_set_q   <= b3_set;
      tag_write_way_q   <= b3_way;
      tag_write_field_q <= b3_install ? {1'b1, b3_line[TAG_BITS-1:0]} : 16'd0;
    end
  end

  wire [63:0] tag_write_mask = {{16{tag_write_way_q[3]}},
                                {16{tag_write_way_q[2]}},
                                {16{tag_write_way_q[1]}},
                                {16{tag_write_way_q[0]}}};

  // SRAMS
  ccu_sram_2p u_tag_sram (
    .clk     (clk),
    .rd_en   (b1_valid),
    .rd_addr (b1_set),
    .rd_data (tag_word),
    .wr_en   (tag_write_q),
    .wr_addr (tag_write_set_q),
    .wr_data ({4{tag_write_field_q}}),
    .wr_mask (tag_write_mask)
  );

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_data
      ccu_sram_2p u_data_sram (
        .clk     (clk),
        .rd_en   (b1_valid),
        .rd_addr (b1_set),
        .rd_data (data_word[w]),
        .wr_en   (data_write_q[w]),
        .wr_addr (b4_set),
        .wr_data (write_record),
        .wr_mask ({64{1'b1}})
      );
    end
  endgenerate

  // DIRTY AND PSEUDO-LRU
  ccu_bank_state u_state (
    .clk         (clk),
    .read_set    (b1_set),
    .read_dirty  (set_dirty),
    .read_lru    (set_lru),
    .write_set   (walk_active_q ? walk_set_q : b4_set),
    .clear       (walk_active_q),
    .touch       (b4_writes || b4_install),
    .dirty_set   (b4_writes && (b4_return || b4_grant)),
    .dirty_clear (b4_install || b4_clean),
    .way_onehot  (b4_way)
  );

  // WRITE HISTORY
  always @(posedge clk) begin
    if (!rst_n_q) begin
      h1_step   <= 1'b0;
      h1_writes <= 1'b0;
    end else begin
      h1_step   <= b4_fill || b4_clean;
      h1_writes <= b4_writes;
    end
  end

  wire h1_clk;
  wire h2_clk;

  ccu_clock_gate u_h1_gate (
    .clk       (clk),
    .enable    (b4_valid),
    .scan_en   (scan_en),
    .gated_clk (h1_clk)
  );

  ccu_clock_gate u_h2_gate (
    .clk       (clk),
    .enable    (h1_writes),
    .scan_en   (scan_en),
    .gated_clk (h2_clk)
  );

  always @(posedge h1_clk) begin
    h1_line   <= b4_line;
    h1_record <= write_record;
  end

  always @(posedge h2_clk) begin
    h2_record <= h1_record;
  end

  // STATUS
  reg op_credit_q;
  reg fill_credit_q;
  reg idle_q;
  reg clean_busy_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      op_credit_q   <= 1'b0;
      fill_credit_q <= 1'b0;
      idle_q        <= 1'b0;
      clean_busy_q  <= 1'b0;
    end else begin
      op_credit_q   <= issue_new;
      fill_credit_q <= fill_load;
      idle_q        <= ready_q && !new_valid && fill_empty && !fill_waiting_q && !entries_busy
                       && !b1_valid && !b2_valid && !b3_valid && !b4_valid
                       && !clean_active_q && !clean_start
                       && !ret_valid_q && !chk_valid_q
                       && !op_ret_valid && !op_chk_valid && !fill_valid;
      clean_busy_q  <= clean_start || clean_active_q || b1_clean || b2_clean || b3_clean;
    end
  end

  // OUTPUTS
  assign op_credit   = op_credit_q;
  assign fill_credit = fill_credit_q;
  assign ans_valid   = ans_valid_q;
  assign ans_ctag    = ans_ctag_q;
  assign ans_grant   = ans_grant_q;
  assign ans_error   = ans_error_q;
  assign msg_valid   = msg_valid_q;
  assign msg_victim  = msg_victim_q;
  assign msg_set     = msg_set_q;
  assign msg_tag     = msg_tag_q;
  assign msg_entry   = msg_entry_q;
  assign msg_data    = msg_data_q;
  assign hit_pulse   = hit_pulse_q;
  assign miss_pulse  = miss_pulse_q;
  assign ready       = ready_q;
  assign idle        = idle_q;
  assign clean_busy  = clean_busy_q;
  assign scan_out    = 2'b00;

  // The top holds the credits of the fill buffer, so its full flag is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{1'b0, test_mode, scan_in, fill_full, fill_count};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
