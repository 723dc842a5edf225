// Top level of the credit cache: ingress, steering, queues, AXI master, registers and four banks.
module ccu_top (
  clk,
  rst_n,
  pclk,
  presetn,
  test_mode,
  scan_en,
  scan_in,
  scan_out,
  chk_valid,
  chk_ready,
  chk_dest,
  chk_tc,
  chk_demand,
  chk_tag,
  rsp_valid,
  rsp_tag,
  rsp_grant,
  rsp_error,
  ret_valid,
  ret_ready,
  ret_dest,
  ret_tc,
  ret_credit,
  m_axi_arvalid,
  m_axi_arready,
  m_axi_araddr,
  m_axi_arid,
  m_axi_rvalid,
  m_axi_rready,
  m_axi_rdata,
  m_axi_rresp,
  m_axi_rid,
  m_axi_awvalid,
  m_axi_awready,
  m_axi_awaddr,
  m_axi_wvalid,
  m_axi_wready,
  m_axi_wdata,
  m_axi_wstrb,
  m_axi_wlast,
  m_axi_bvalid,
  m_axi_bready,
  m_axi_bresp,
  apb_psel,
  apb_penable,
  apb_pwrite,
  apb_paddr,
  apb_pwdata,
  apb_prdata,
  apb_pready,
  apb_pslverr
);

/* verilator lint_off UNUSEDPARAM */
`include "ccu_params.vh"
/* verilator lint_on UNUSEDPARAM */

  localparam MISS_WIDTH = 24 + 2 + ENTRY_BITS + SET_BITS + TAG_BITS;

  // CLOCKS, RESETS AND TEST
  input                    clk;
  input                    rst_n;
  input                    pclk;
  input                    presetn;
  input                    test_mode;
  input                    scan_en;
  input  [10:0]            scan_in;
  output [10:0]            scan_out;

  // SCHEDULER CHECKS AND ANSWERS
  input                    chk_valid;
  output                   chk_ready;
  input  [23:0]            chk_dest;
  input  [1:0]             chk_tc;
  input  [15:0]            chk_demand;
  input  [11:0]            chk_tag;
  output                   rsp_valid;
  output [11:0]            rsp_tag;
  output                   rsp_grant;
  output                   rsp_error;

  // PARSER RETURNS
  input                    ret_valid;
  output                   ret_ready;
  input  [23:0]            ret_dest;
  input  [1:0]             ret_tc;
  input  [15:0]            ret_credit;

  // AXI4 MASTER
  output                   m_axi_arvalid;
  input                    m_axi_arready;
  output [39:0]            m_axi_araddr;
  output [AXI_ID_BITS-1:0] m_axi_arid;
  input                    m_axi_rvalid;
  output                   m_axi_rready;
  input  [63:0]            m_axi_rdata;
  input  [1:0]             m_axi_rresp;
  input  [AXI_ID_BITS-1:0] m_axi_rid;
  output                   m_axi_awvalid;
  input                    m_axi_awready;
  output [39:0]            m_axi_awaddr;
  output                   m_axi_wvalid;
  input                    m_axi_wready;
  output [63:0]            m_axi_wdata;
  output [7:0]             m_axi_wstrb;
  output                   m_axi_wlast;
  input                    m_axi_bvalid;
  output                   m_axi_bready;
  input  [1:0]             m_axi_bresp;

  // APB3 SLAVE
  input                    apb_psel;
  input                    apb_penable;
  input                    apb_pwrite;
  input  [11:0]            apb_paddr;
  input  [31:0]            apb_pwdata;
  output [31:0]            apb_prdata;
  output                   apb_pready;
  output                   apb_pslverr;

  // RESETS
  wire core_rst_n;
  wire axi_rst_n;
  wire bridge_rst_n;
  wire apb_rst_n;
  wire core_on_pclk;

  ccu_reset_ctrl u_reset (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .bridge_rst_n (bridge_rst_n),
    .apb_rst_n    (apb_rst_n),
    .core_on_pclk (core_on_pclk)
  );

  // CORE RESET DISTRIBUTION
  // Every unit takes its reset from its own registered copy, one edge after
  // the synchronizer, so no reset net has to cross the whole top in a cycle.
  // The ready gates and the copies are the synchronizer's only loads.
  wire rst_chk_ingress_n;
  wire rst_ret_ingress_n;
  wire rst_steer_n;
  wire rst_held_queue_n;
  wire rst_answer_merge_n;
  wire rst_msg_arbiter_n;
  wire rst_miss_queue_n;
  wire rst_victim_buffer_n;
  wire rst_axi_read_n;
  wire rst_axi_write_n;
  wire rst_regs_n;
  wire rst_clean_ctrl_n;
  wire rst_bank0_n;
  wire rst_bank1_n;
  wire rst_bank2_n;
  wire rst_bank3_n;

  ccu_reset_copy u_rst_chk_ingress_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_chk_ingress_n)
  );

  ccu_reset_copy u_rst_ret_ingress_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_ret_ingress_n)
  );

  ccu_reset_copy u_rst_steer_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_steer_n)
  );

  ccu_reset_copy u_rst_held_queue_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_held_queue_n)
  );

  ccu_reset_copy u_rst_answer_merge_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_answer_merge_n)
  );

  ccu_reset_copy u_rst_msg_arbiter_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_msg_arbiter_n)
  );

  ccu_reset_copy u_rst_miss_queue_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_miss_queue_n)
  );

  ccu_reset_copy u_rst_victim_buffer_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_victim_buffer_n)
  );

  ccu_reset_copy u_rst_axi_read_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_axi_read_n)
  );

  ccu_reset_copy u_rst_axi_write_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_axi_write_n)
  );

  ccu_reset_copy u_rst_regs_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_regs_n)
  );

  ccu_reset_copy u_rst_clean_ctrl_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_clean_ctrl_n)
  );

  ccu_reset_copy u_rst_bank0_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_bank0_n)
  );

  ccu_reset_copy u_rst_bank1_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_bank1_n)
  );

  ccu_reset_copy u_rst_bank2_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_bank2_n)
  );

  ccu_reset_copy u_rst_bank3_copy (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_bank3_n)
  );

  // BANK LINK WIRES
  wire [3:0]              op_ret_valid;
  wire [27:0]             op_ret_set;
  wire [59:0]             op_ret_tag;
  wire [7:0]              op_ret_tc;
  wire [63:0]             op_ret_credit;
  wire [3:0]              op_chk_valid;
  wire [6:0]              op_chk_set;
  wire [14:0]             op_chk_tag;
  wire [1:0]              op_chk_tc;
  wire [15:0]             op_chk_demand;
  wire [11:0]             op_chk_ctag;
  wire [3:0]              fill_valid;
  wire [ENTRY_BITS-1:0]   fill_entry;
  wire                    fill_error;
  wire [63:0]             fill_data;
  wire [3:0]              msg_credit;
  wire [3:0]              ans_credit;
  wire [3:0]              vic_credit;
  wire                    clean_start;
  wire                    clean_invalidate;

  wire [3:0]              op_credit;
  wire [3:0]              fill_credit;
  wire [3:0]              ans_valid;
  wire [47:0]             ans_ctag;
  wire [3:0]              ans_grant;
  wire [3:0]              ans_error;
  wire [3:0]              msg_valid;
  wire [3:0]              msg_victim;
  wire [27:0]             msg_set;
  wire [59:0]             msg_tag;
  wire [4*ENTRY_BITS-1:0] msg_entry;
  wire [255:0]            msg_data;
  wire [3:0]              hit_pulse;
  wire [3:0]              miss_pulse;
  wire [3:0]              bank_ready;
  wire [3:0]              bank_idle;
  wire [3:0]              bank_clean_busy;

  // ENABLE
  // ENABLE is registered once more next to the ingress, so the ready outputs
  // rise from the second edge after the CTRL write.
  wire ctrl_enable;
  reg  enable_q;

  always @(posedge clk) begin
    if (!rst_chk_ingress_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ctrl_enable;
    end
  end

  // CHECK INGRESS
  wire        chk_ready_q;
  wire        chk_main_valid;
  wire        chk_main_fresh;
  wire [53:0] chk_main_data;
  wire [7:0]  chk_main_side;
  wire [7:0]  chk_main_side_in;
  wire        chk_skid_valid;
  wire        chk_skid_fresh;
  wire [53:0] chk_skid_data;
  wire [7:0]  chk_skid_side;
  wire [7:0]  chk_skid_side_in;
  wire        chk_take;

  ccu_ingress #(
    .WIDTH (54),
    .SIDE  (8)
  ) u_chk_ingress (
    .clk          (clk),
    .rst_n        (rst_chk_ingress_n),
    .enable       (enable_q),
    .port_valid   (chk_valid),
    .port_ready   (chk_ready_q),
    .port_data    ({chk_dest, chk_tc, chk_demand, chk_tag}),
    .main_valid   (chk_main_valid),
    .main_fresh   (chk_main_fresh),
    .main_data    (chk_main_data),
    .main_side    (chk_main_side),
    .main_side_in (chk_main_side_in),
    .skid_valid   (chk_skid_valid),
    .skid_fresh   (chk_skid_fresh),
    .skid_data    (chk_skid_data),
    .skid_side    (chk_skid_side),
    .skid_side_in (chk_skid_side_in),
    .take         (chk_take)
  );

  // The core reset register falls at the second edge after rst_n, one edge
  // before it clears the ready registers themselves.
  assign chk_ready = chk_ready_q && core_rst_n;

  // Answers stop with the ready outputs, before the merge is reset.
  wire rsp_valid_q;

  assign rsp_valid = rsp_valid_q && core_rst_n;

  // RETURN INGRESS
  wire        ret_ready_q;
  wire        ret_main_valid;
  wire        ret_main_fresh;
  wire [41:0] ret_main_data;
  wire [3:0]  ret_main_side;
  wire [3:0]  ret_main_side_in;
  wire        ret_skid_valid;
  wire        ret_skid_fresh;
  wire [41:0] ret_skid_data;
  wire [3:0]  ret_skid_side;
  wire [3:0]  ret_skid_side_in;
  wire        ret_take;

  ccu_ingress #(
    .WIDTH (42),
    .SIDE  (4)
  ) u_ret_ingress (
    .clk          (clk),
    .rst_n        (rst_ret_ingress_n),
    .enable       (enable_q),
    .port_valid   (ret_valid),
    .port_ready   (ret_ready_q),
    .port_data    ({ret_dest, ret_tc, ret_credit}),
    .main_valid   (ret_main_valid),
    .main_fresh   (ret_main_fresh),
    .main_data    (ret_main_data),
    .main_side    (ret_main_side),
    .main_side_in (ret_main_side_in),
    .skid_valid   (ret_skid_valid),
    .skid_fresh   (ret_skid_fresh),
    .skid_data    (ret_skid_data),
    .skid_side    (ret_skid_side),
    .skid_side_in (ret_skid_side_in),
    .take         (ret_take)
  );

  assign ret_ready = ret_ready_q && core_rst_n;

  // ACCEPTED OPERATIONS
  reg port_accept_q;

  always @(posedge clk) begin
    if (!rst_chk_ingress_n) begin
      port_accept_q <= 1'b0;
    end else begin
      port_accept_q <= (chk_valid && chk_ready) || (ret_valid && ret_ready);
    end
  end

  // STEERING
  wire        held_push;
  wire [45:0] held_push_data;
  wire        held_full;
  wire        held_empty;
  wire        held_head_valid;
  wire [45:0] held_head_data;
  wire        held_pop;
  wire        links_idle;

  ccu_steer u_steer (
    .clk              (clk),
    .rst_n            (rst_steer_n),
    .chk_main_valid   (chk_main_valid),
    .chk_main_fresh   (chk_main_fresh),
    .chk_main_data    (chk_main_data),
    .chk_main_side    (chk_main_side),
    .chk_main_side_in (chk_main_side_in),
    .chk_skid_valid   (chk_skid_valid),
    .chk_skid_fresh   (chk_skid_fresh),
    .chk_skid_dest    (chk_skid_data[53:30]),
    .chk_skid_side    (chk_skid_side),
    .chk_skid_side_in (chk_skid_side_in),
    .chk_take         (chk_take),
    .ret_main_valid   (ret_main_valid),
    .ret_main_fresh   (ret_main_fresh),
    .ret_main_data    (ret_main_data),
    .ret_main_side    (ret_main_side),
    .ret_main_side_in (ret_main_side_in),
    .ret_skid_fresh   (ret_skid_fresh),
    .ret_skid_dest    (ret_skid_data[41:18]),
    .ret_skid_side    (ret_skid_side),
    .ret_skid_side_in (ret_skid_side_in),
    .ret_take         (ret_take),
    .held_push        (held_push),
    .held_push_data   (held_push_data),
    .held_full        (held_full),
    .held_head_valid  (held_head_valid),
    .held_head_data   (held_head_data),
    .held_pop         (held_pop),
    .op_credit        (op_credit),
    .op_ret_valid     (op_ret_valid),
    .op_ret_set       (op_ret_set),
    .op_ret_tag       (op_ret_tag),
    .op_ret_tc        (op_ret_tc),
    .op_ret_credit    (op_ret_credit),
    .op_chk_valid     (op_chk_valid),
    .op_chk_set       (op_chk_set),
    .op_chk_tag       (op_chk_tag),
    .op_chk_tc        (op_chk_tc),
    .op_chk_demand    (op_chk_demand),
    .op_chk_ctag      (op_chk_ctag),
    .links_idle       (links_idle)
  );

  // HELD-RETURN QUEUE
  ccu_sram_fifo #(
    .WIDTH    (46),
    .CAPACITY (128)
  ) u_held_queue (
    .clk        (clk),
    .rst_n      (rst_held_queue_n),
    .push       (held_push),
    .push_data  (held_push_data),
    .pop        (held_pop),
    .head_valid (held_head_valid),
    .head_data  (held_head_data),
    .head_load  (),
    .next_data  (),
    .count      (),
    .full       (held_full),
    .empty      (held_empty)
  );

  // ANSWER MERGE
  wire answers_empty;

  ccu_answer_merge u_answer_merge (
    .clk           (clk),
    .rst_n         (rst_answer_merge_n),
    .ans_valid     (ans_valid),
    .ans_ctag      (ans_ctag),
    .ans_grant     (ans_grant),
    .ans_error     (ans_error),
    .ans_credit    (ans_credit),
    .rsp_valid     (rsp_valid_q),
    .rsp_tag       (rsp_tag),
    .rsp_grant     (rsp_grant),
    .rsp_error     (rsp_error),
    .buffers_empty (answers_empty)
  );

  // MESSAGES
  wire                  miss_push;
  wire [MISS_WIDTH-1:0] miss_push_data;
  wire [7:0]            miss_count;
  wire                  miss_empty;
  wire                  miss_head_valid;
  wire [MISS_WIDTH-1:0] miss_head_data;
  wire                  miss_head_load;
  wire [MISS_WIDTH-1:0] miss_next_data;
  wire                  miss_pop;
  wire                  victim_push;
  wire [63:0]           victim_push_data;
  wire [7:0]            victim_count;
  wire                  victim_empty;
  wire                  victim_head_valid;
  wire [63:0]           victim_head_data;
  wire                  victim_pop;
  wire                  messages_idle;

  ccu_msg_arbiter u_msg_arbiter (
    .clk          (clk),
    .rst_n        (rst_msg_arbiter_n),
    .scan_en      (scan_en),
    .msg_valid    (msg_valid),
    .msg_victim   (msg_victim),
    .msg_set      (msg_set),
    .msg_tag      (msg_tag),
    .msg_entry    (msg_entry),
    .msg_data     (msg_data),
    .msg_credit   (msg_credit),
    .miss_push    (miss_push),
    .miss_data    (miss_push_data),
    .miss_count   (miss_count),
    .victim_push  (victim_push),
    .victim_data  (victim_push_data),
    .victim_count (victim_count),
    .idle         (messages_idle)
  );

  // MISS REQUEST QUEUE
  ccu_sram_fifo #(
    .WIDTH    (MISS_WIDTH),
    .CAPACITY (128)
  ) u_miss_queue (
    .clk        (clk),
    .rst_n      (rst_miss_queue_n),
    .push       (miss_push),
    .push_data  (miss_push_data),
    .pop        (miss_pop),
    .head_valid (miss_head_valid),
    .head_data  (miss_head_data),
    .head_load  (miss_head_load),
    .next_data  (miss_next_data),
    .count      (miss_count),
    .full       (),
    .empty      (miss_empty)
  );

  // VICTIM WRITEBACK BUFFER
  ccu_sram_fifo #(
    .WIDTH    (64),
    .CAPACITY (128)
  ) u_victim_buffer (
    .clk        (clk),
    .rst_n      (rst_victim_buffer_n),
    .push       (victim_push),
    .push_data  (victim_push_data),
    .pop        (victim_pop),
    .head_valid (victim_head_valid),
    .head_data  (victim_head_data),
    .head_load  (),
    .next_data  (),
    .count      (victim_count),
    .full       (),
    .empty      (victim_empty)
  );

  // AXI READ
  wire [12:0] table_base;
  wire [23:0] responses_seen;
  wire        arvalid;
  wire        rready;
  wire        read_error;
  wire [23:0] read_error_dest;
  wire        read_idle;

  ccu_axi_read u_axi_read (
    .clk             (clk),
    .rst_n           (rst_axi_read_n),
    .scan_en         (scan_en),
    .table_base      (table_base),
    .responses_seen  (responses_seen),
    .miss_head_valid (miss_head_valid),
    .miss_head_data  (miss_head_data),
    .miss_head_load  (miss_head_load),
    .miss_next_data  (miss_next_data),
    .miss_pop        (miss_pop),
    .arvalid         (arvalid),
    .arready         (m_axi_arready),
    .araddr          (m_axi_araddr),
    .arid            (m_axi_arid),
    .rvalid          (m_axi_rvalid),
    .rready          (rready),
    .rdata           (m_axi_rdata),
    .rresp           (m_axi_rresp),
    .rid             (m_axi_rid),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_error      (fill_error),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .read_error      (read_error),
    .read_error_dest (read_error_dest),
    .idle            (read_idle)
  );

  // AXI WRITE
  wire awvalid;
  wire wvalid;
  wire bready;
  wire write_error;
  wire write_idle;

  ccu_axi_write u_axi_write (
    .clk               (clk),
    .rst_n             (rst_axi_write_n),
    .table_base        (table_base),
    .victim_head_valid (victim_head_valid),
    .victim_head_data  (victim_head_data),
    .victim_pop        (victim_pop),
    .awvalid           (awvalid),
    .awready           (m_axi_awready),
    .awaddr            (m_axi_awaddr),
    .wvalid            (wvalid),
    .wready            (m_axi_wready),
    .wdata             (m_axi_wdata),
    .bvalid            (m_axi_bvalid),
    .bready            (bready),
    .bresp             (m_axi_bresp),
    .vic_credit        (vic_credit),
    .responses_seen    (responses_seen),
    .write_error       (write_error),
    .idle              (write_idle)
  );

  // AXI PORT GATING
  // The valids and readies fall with rst_n itself, because the synchronous
  // core reset reaches their registers only two edges later.
  assign m_axi_arvalid = arvalid && axi_rst_n;
  assign m_axi_rready  = rready && axi_rst_n;
  assign m_axi_awvalid = awvalid && axi_rst_n;
  assign m_axi_wvalid  = wvalid && axi_rst_n;
  assign m_axi_bready  = bready && axi_rst_n;
  assign m_axi_wstrb   = 8'hFF;
  assign m_axi_wlast   = 1'b1;

  // REGISTERS
  wire        reg_valid;
  wire        reg_write;
  wire [9:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_error;
  wire        banks_ready;
  wire        block_idle;
  wire        clean_busy;
  wire        cmd_clean;
  wire        cmd_invalidate;

    // The APB outputs are gated by the synchronized reset, so they are low from
  // the second pclk edge after presetn falls, one edge before the bridge resets.
  wire apb_pready_q;
  wire apb_pslverr_q;

  assign apb_pready  = apb_pready_q && apb_rst_n;
  assign apb_pslverr = apb_pslverr_q && apb_rst_n;

  ccu_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .core_on_pclk (core_on_pclk),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready_q),
    .apb_pslverr  (apb_pslverr_q),
    .clk          (clk),
    .bridge_rst_n (bridge_rst_n),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error)
  );

  ccu_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_regs_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .banks_ready      (banks_ready),
    .block_idle       (block_idle),
    .clean_busy       (clean_busy),
    .read_error       (read_error),
    .read_error_dest  (read_error_dest),
    .write_error      (write_error),
    .hit_pulse        (hit_pulse),
    .miss_pulse       (miss_pulse),
    .port_accept      (port_accept_q),
    .ctrl_enable      (ctrl_enable),
    .table_base       (table_base),
    .clean_start      (cmd_clean),
    .clean_invalidate (cmd_invalidate)
  );

  // CLEAN AND STATUS
  wire writeback_idle = messages_idle && victim_empty && write_idle;
  wire top_idle       = !chk_main_valid && !chk_skid_valid && !ret_main_valid && !ret_skid_valid
                        && held_empty && links_idle && answers_empty && miss_empty && read_idle;

  ccu_clean_ctrl u_clean_ctrl (
    .clk              (clk),
    .rst_n            (rst_clean_ctrl_n),
    .start            (cmd_clean),
    .invalidate       (cmd_invalidate),
    .bank_clean_busy  (bank_clean_busy),
    .bank_idle        (bank_idle),
    .bank_ready       (bank_ready),
    .writeback_idle   (writeback_idle),
    .top_idle         (top_idle),
    .clean_start      (clean_start),
    .clean_invalidate (clean_invalidate),
    .clean_busy       (clean_busy),
    .block_idle       (block_idle),
    .banks_ready      (banks_ready)
  );

  // BANKS
  ccu_bank u_bank0 (
    .clk              (clk),
    .rst_n            (rst_bank0_n),
    .op_ret_valid     (op_ret_valid[0]),
    .op_ret_set       (op_ret_set[6:0]),
    .op_ret_tag       (op_ret_tag[14:0]),
    .op_ret_tc        (op_ret_tc[1:0]),
    .op_ret_credit    (op_ret_credit[15:0]),
    .op_chk_valid     (op_chk_valid[0]),
    .op_chk_set       (op_chk_set),
    .op_chk_tag       (op_chk_tag),
    .op_chk_tc        (op_chk_tc),
    .op_chk_demand    (op_chk_demand),
    .op_chk_ctag      (op_chk_ctag),
    .fill_valid       (fill_valid[0]),
    .fill_entry       (fill_entry),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .msg_credit       (msg_credit[0]),
    .ans_credit       (ans_credit[0]),
    .vic_credit       (vic_credit[0]),
    .clean_start      (clean_start),
    .clean_invalidate (clean_invalidate),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .op_credit        (op_credit[0]),
    .fill_credit      (fill_credit[0]),
    .ans_valid        (ans_valid[0]),
    .ans_ctag         (ans_ctag[11:0]),
    .ans_grant        (ans_grant[0]),
    .ans_error        (ans_error[0]),
    .msg_valid        (msg_valid[0]),
    .msg_victim       (msg_victim[0]),
    .msg_set          (msg_set[6:0]),
    .msg_tag          (msg_tag[14:0]),
    .msg_entry        (msg_entry[0 +: ENTRY_BITS]),
    .msg_data         (msg_data[63:0]),
    .hit_pulse        (hit_pulse[0]),
    .miss_pulse       (miss_pulse[0]),
    .ready            (bank_ready[0]),
    .idle             (bank_idle[0]),
    .clean_busy       (bank_clean_busy[0]),
    .scan_out         (scan_out[1:0])
  );

  ccu_bank u_bank1 (
    .clk              (clk),
    .rst_n            (rst_bank1_n),
    .op_ret_valid     (op_ret_valid[1]),
    .op_ret_set       (op_ret_set[13:7]),
    .op_ret_tag       (op_ret_tag[29:15]),
    .op_ret_tc        (op_ret_tc[3:2]),
    .op_ret_credit    (op_ret_credit[31:16]),
    .op_chk_valid     (op_chk_valid[1]),
    .op_chk_set       (op_chk_set),
    .op_chk_tag       (op_chk_tag),
    .op_chk_tc        (op_chk_tc),
    .op_chk_demand    (op_chk_demand),
    .op_chk_ctag      (op_chk_ctag),
    .fill_valid       (fill_valid[1]),
    .fill_entry       (fill_entry),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .msg_credit       (msg_credit[1]),
    .ans_credit       (ans_credit[1]),
    .vic_credit       (vic_credit[1]),
    .clean_start      (clean_start),
    .clean_invalidate (clean_invalidate),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .op_credit        (op_credit[1]),
    .fill_credit      (fill_credit[1]),
    .ans_valid        (ans_valid[1]),
    .ans_ctag         (ans_ctag[23:12]),
    .ans_grant        (ans_grant[1]),
    .ans_error        (ans_error[1]),
    .msg_valid        (msg_valid[1]),
    .msg_victim       (msg_victim[1]),
    .msg_set          (msg_set[13:7]),
    .msg_tag          (msg_tag[29:15]),
    .msg_entry        (msg_entry[ENTRY_BITS +: ENTRY_BITS]),
    .msg_data         (msg_data[127:64]),
    .hit_pulse        (hit_pulse[1]),
    .miss_pulse       (miss_pulse[1]),
    .ready            (bank_ready[1]),
    .idle             (bank_idle[1]),
    .clean_busy       (bank_clean_busy[1]),
    .scan_out         (scan_out[3:2])
  );

  ccu_bank u_bank2 (
    .clk              (clk),
    .rst_n            (rst_bank2_n),
    .op_ret_valid     (op_ret_valid[2]),
    .op_ret_set       (op_ret_set[20:14]),
    .op_ret_tag       (op_ret_tag[44:30]),
    .op_ret_tc        (op_ret_tc[5:4]),
    .op_ret_credit    (op_ret_credit[47:32]),
    .op_chk_valid     (op_chk_valid[2]),
    .op_chk_set       (op_chk_set),
    .op_chk_tag       (op_chk_tag),
    .op_chk_tc        (op_chk_tc),
    .op_chk_demand    (op_chk_demand),
    .op_chk_ctag      (op_chk_ctag),
    .fill_valid       (fill_valid[2]),
    .fill_entry       (fill_entry),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .msg_credit       (msg_credit[2]),
    .ans_credit       (ans_credit[2]),
    .vic_credit       (vic_credit[2]),
    .clean_start      (clean_start),
    .clean_invalidate (clean_invalidate),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .op_credit        (op_credit[2]),
    .fill_credit      (fill_credit[2]),
    .ans_valid        (ans_valid[2]),
    .ans_ctag         (ans_ctag[35:24]),
    .ans_grant        (ans_grant[2]),
    .ans_error        (ans_error[2]),
    .msg_valid        (msg_valid[2]),
    .msg_victim       (msg_victim[2]),
    .msg_set          (msg_set[20:14]),
    .msg_tag          (msg_tag[44:30]),
    .msg_entry        (msg_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .msg_data         (msg_data[191:128]),
    .hit_pulse        (hit_pulse[2]),
    .miss_pulse       (miss_pulse[2]),
    .ready            (bank_ready[2]),
    .idle             (bank_idle[2]),
    .clean_busy       (bank_clean_busy[2]),
    .scan_out         (scan_out[5:4])
  );

  ccu_bank u_bank3 (
    .clk              (clk),
    .rst_n            (rst_bank3_n),
    .op_ret_valid     (op_ret_valid[3]),
    .op_ret_set       (op_ret_set[27:21]),
    .op_ret_tag       (op_ret_tag[59:45]),
    .op_ret_tc        (op_ret_tc[7:6]),
    .op_ret_credit    (op_ret_credit[63:48]),
    .op_chk_valid     (op_chk_valid[3]),
    .op_chk_set       (op_chk_set),
    .op_chk_tag       (op_chk_tag),
    .op_chk_tc        (op_chk_tc),
    .op_chk_demand    (op_chk_demand),
    .op_chk_ctag      (op_chk_ctag),
    .fill_valid       (fill_valid[3]),
    .fill_entry       (fill_entry),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .msg_credit       (msg_credit[3]),
    .ans_credit       (ans_credit[3]),
    .vic_credit       (vic_credit[3]),
    .clean_start      (clean_start),
    .clean_invalidate (clean_invalidate),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .op_credit        (op_credit[3]),
    .fill_credit      (fill_credit[3]),
    .ans_valid        (ans_valid[3]),
    .ans_ctag         (ans_ctag[47:36]),
    .ans_grant        (ans_grant[3]),
    .ans_error        (ans_error[3]),
    .msg_valid        (msg_valid[3]),
    .msg_victim       (msg_victim[3]),
    .msg_set          (msg_set[27:21]),
    .msg_tag          (msg_tag[59:45]),
    .msg_entry        (msg_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .msg_data         (msg_data[255:192]),
    .hit_pulse        (hit_pulse[3]),
    .miss_pulse       (miss_pulse[3]),
    .ready            (bank_ready[3]),
    .idle             (bank_idle[3]),
    .clean_busy       (bank_clean_busy[3]),
    .scan_out         (scan_out[7:6])
  );

  // Chains 8 to 10 of the top are stitched in the layout.
  assign scan_out[10:8] = 3'b000;

endmodule
