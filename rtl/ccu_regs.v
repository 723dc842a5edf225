// Control and status registers with the error and per-bank event counters.
module ccu_regs (
  input         clk,
  input         rst_n,

  // register access from the bridge
  input         reg_valid,
  input         reg_write,
  input  [9:0]  reg_addr,
  input  [31:0] reg_wdata,
  output [31:0] reg_rdata,
  output        reg_error,

  // status and events
  input         banks_ready,
  input         block_idle,
  input         clean_busy,
  input         read_error,
  input  [23:0] read_error_dest,
  input         write_error,
  input  [3:0]  hit_pulse,
  input  [3:0]  miss_pulse,
  input         port_accept,      // a check or return was accepted, registered once

  output        ctrl_enable,
  output [12:0] table_base,
  output        clean_start,
  output        clean_invalidate
);

  localparam [31:0] BLOCK_ID = 32'h43435501;

  localparam [9:0] A_ID           = 10'h000;
  localparam [9:0] A_CTRL         = 10'h001;
  localparam [9:0] A_TABLE_BASE   = 10'h002;
  localparam [9:0] A_CMD          = 10'h003;
  localparam [9:0] A_STATUS       = 10'h004;
  localparam [9:0] A_ERR_CLEAR    = 10'h005;
  localparam [9:0] A_RD_ERR_COUNT = 10'h006;
  localparam [9:0] A_WR_ERR_COUNT = 10'h007;
  localparam [9:0] A_RD_ERR_DEST  = 10'h008;

  reg        enable_q;
  reg [12:0] table_base_q;
  reg        rd_err_q;
  reg        wr_err_q;
  reg [31:0] rd_err_count;
  reg [31:0] wr_err_count;
  reg [23:0] rd_err_dest_q;
  reg [3:0]  hit_q;
  reg [3:0]  miss_q;
  reg        clean_start_q;
  reg        clean_invalidate_q;
  reg        accept_q;
  reg        table_in_use_q;
  reg        invalidate_running_q;
  reg        invalidate_clears_q;    // no operation accepted since the invalidating clean started

  // DECODE
  wire bank_word   = (reg_addr[9:3] == 7'd2);
  wire [1:0] bank  = reg_addr[2:1];
  wire is_defined  = (reg_addr <= A_RD_ERR_DEST) || bank_word;
  wire is_writable = (reg_addr == A_CTRL) || (reg_addr == A_TABLE_BASE)
                     || (reg_addr == A_CMD) || (reg_addr == A_ERR_CLEAR);

  // CMD CHECKS
  wire cmd_clean      = reg_wdata[0];
  wire cmd_invalidate = reg_wdata[1];
  wire cmd_refused    = (cmd_invalidate && !cmd_clean)
                        || (cmd_clean && clean_busy)
                        || (cmd_clean && cmd_invalidate && (enable_q || !block_idle));

  assign reg_error = !banks_ready || !is_defined
                     || (reg_write && !is_writable)
                     || (reg_write && (reg_addr == A_CMD) && cmd_refused)
                     || (reg_write && (reg_addr == A_TABLE_BASE) && table_in_use_q);

  wire write_ok   = reg_valid && reg_write && !reg_error;
  wire clear_rd   = write_ok && (reg_addr == A_ERR_CLEAR) && reg_wdata[3];
  wire clear_wr   = write_ok && (reg_addr == A_ERR_CLEAR) && reg_wdata[4];
  wire start      = write_ok && (reg_addr == A_CMD) && cmd_clean;
  wire start_invalidate = start && cmd_invalidate;

  // CONTROL REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q           <= 1'b0;
      table_base_q       <= 13'd0;
      clean_start_q      <= 1'b0;
      clean_invalidate_q <= 1'b0;
    end else begin
      if (write_ok && reg_addr == A_CTRL) begin
        enable_q <= reg_wdata[0];
      end
      if (write_ok && reg_addr == A_TABLE_BASE) begin
        table_base_q <= reg_wdata[12:0];
      end
      clean_start_q      <= start;
      clean_invalidate_q <= start_invalidate;
    end
  end

  // TABLE IN USE
  // Lines are tagged by destination alone, so no line read under one base may
  // stay valid when the base changes. Only an invalidating clean that starts
  // after the last accepted check or return leaves none, so TABLE_BASE writes
  // are refused from that operation until such a clean has ended, which is
  // when CLEAN_BUSY is low after the start register.
  wire invalidate_end = invalidate_running_q && !clean_busy && !clean_start_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      accept_q             <= 1'b0;
      table_in_use_q       <= 1'b0;
      invalidate_running_q <= 1'b0;
      invalidate_clears_q  <= 1'b0;
    end else begin
      accept_q <= port_accept;
      if (start_invalidate) begin
        invalidate_running_q <= 1'b1;
      end else if (invalidate_end) begin
        invalidate_running_q <= 1'b0;
      end
      if (accept_q) begin
        invalidate_clears_q <= 1'b0;
      end else if (start_invalidate) begin
        invalidate_clears_q <= 1'b1;
      end
      if (accept_q) begin
        table_in_use_q <= 1'b1;
      end else if (invalidate_end && invalidate_clears_q) begin
        table_in_use_q <= 1'b0;
      end
    end
  end

  // ERROR CAPTURE
  // An error that arrives with the write that clears its flag sets the flag again.
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_err_q      <= 1'b0;
      wr_err_q      <= 1'b0;
      rd_err_count  <= 32'd0;
      wr_err_count  <= 32'd0;
      rd_err_dest_q <= 24'd0;
    end else begin
      rd_err_q <= read_error || (rd_err_q && !clear_rd);
      wr_err_q <= write_error || (wr_err_q && !clear_wr);
      if (read_error && (!rd_err_q || clear_rd)) begin
        rd_err_dest_q <= read_error_dest;
      end
      if (read_error && rd_err_count != 32'hFFFFFFFF) begin
        rd_err_count <= rd_err_count + 32'd1;
      end
      if (write_error && wr_err_count != 32'hFFFFFFFF) begin
        wr_err_count <= wr_err_count + 32'd1;
      end
    end
  end

  // BANK COUNTERS
  wire [255:0] bank_counts;

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_q  <= 4'd0;
      miss_q <= 4'd0;
    end else begin
      hit_q  <= hit_pulse;
      miss_q <= miss_pulse;
    end
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      reg [31:0] hits;
      reg [31:0] misses;

      always @(posedge clk) begin
        if (!rst_n) begin
          hits   <= 32'd0;
          misses <= 32'd0;
        end else begin
          hits   <= hits + {31'd0, hit_q[b]};
          misses <= misses + {31'd0, miss_q[b]};
        end
      end

      assign bank_counts[b*64 +: 64] = {misses, hits};
    end
  endgenerate

  // READ DATA
  wire [31:0] status = {27'd0, wr_err_q, rd_err_q, clean_busy, block_idle, banks_ready};

  reg [31:0] read_word;

  always @(*) begin
    case (reg_addr)
      A_ID:           read_word = BLOCK_ID;
      A_CTRL:         read_word = {31'd0, enable_q};
      A_TABLE_BASE:   read_word = {19'd0, table_base_q};
      A_STATUS:       read_word = status;
      A_RD_ERR_COUNT: read_word = rd_err_count;
      A_WR_ERR_COUNT: read_word = wr_err_count;
      A_RD_ERR_DEST:  read_word = {8'd0, rd_err_dest_q};
      default:        read_word = bank_word ? bank_counts[{bank, reg_addr[0]}*32 +: 32] : 32'd0;
    endcase
  end

  assign reg_rdata        = reg_write ? 32'd0 : read_word;
  assign ctrl_enable      = enable_q;
  assign table_base       = table_base_q;
  assign clean_start      = clean_start_q;
  assign clean_invalidate = clean_invalidate_q;

endmodule
