// Clean start to the banks and the CLEAN_BUSY and IDLE status bits.
module ccu_clean_ctrl (
  input        clk,
  input        rst_n,
  input        start,
  input        invalidate,
  input  [3:0] bank_clean_busy,
  input  [3:0] bank_idle,
  input  [3:0] bank_ready,
  input        writeback_idle,     // no victim in a buffer, on the write channels or awaiting its response
  input        top_idle,           // nothing held at the top
  output       clean_start,
  output       clean_invalidate,
  output       clean_busy,
  output       block_idle,
  output       banks_ready
);

  reg       start_q;
  reg       invalidate_q;
  reg [3:0] bank_busy_q;
  reg [3:0] bank_idle_q;
  reg [3:0] bank_ready_q;
  reg [3:0] bank_busy_qq;
  reg [3:0] bank_idle_qq;
  reg       writeback_idle_q;
  reg       top_idle_q;
  reg       busy_q;
  reg [3:0] seen_q;
  reg [1:0] done_count;
  reg [1:0] idle_count;
  reg       idle_q;

  // BANK STATUS
  // The top's idle and writeback-idle conditions are AND trees over units on
  // both sides of the die, so each is registered before it is used. The bank
  // busy and idle bits are registered once more to keep the same age, so the
  // done and idle conditions see every unit as it was two cycles before.
  always @(posedge clk) begin
    if (!rst_n) begin
      start_q          <= 1'b0;
      invalidate_q     <= 1'b0;
      bank_busy_q      <= 4'd0;
      bank_idle_q      <= 4'd0;
      bank_ready_q     <= 4'd0;
      bank_busy_qq     <= 4'd0;
      bank_idle_qq     <= 4'd0;
      writeback_idle_q <= 1'b0;
      top_idle_q       <= 1'b0;
    end else begin
      start_q          <= start;
      invalidate_q     <= invalidate;
      bank_busy_q      <= bank_clean_busy;
      bank_idle_q      <= bank_idle;
      bank_ready_q     <= bank_ready;
      bank_busy_qq     <= bank_busy_q;
      bank_idle_qq     <= bank_idle_q;
      writeback_idle_q <= writeback_idle;
      top_idle_q       <= top_idle;
    end
  end

  // CLEAN BUSY
  // Each bank must be seen busy before its walk counts as done, and the done
  // condition must hold for four cycles, to cover the cycles in which a
  // victim moves between the bank, the link and the buffers.
  wire done = (seen_q == 4'hF) && (bank_busy_qq == 4'd0) && writeback_idle_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q     <= 1'b0;
      seen_q     <= 4'd0;
      done_count <= 2'd0;
    end else if (start) begin
      busy_q     <= 1'b1;
      seen_q     <= 4'd0;
      done_count <= 2'd0;
    end else if (busy_q) begin
      seen_q <= seen_q | bank_busy_q;
      if (!done) begin
        done_count <= 2'd0;
      end else if (done_count == 2'd3) begin
        busy_q <= 1'b0;
      end else begin
        done_count <= done_count + 2'd1;
      end
    end
  end

  // IDLE
  wire idle_now = (bank_idle_qq == 4'hF) && top_idle_q && writeback_idle_q && !busy_q && !start_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 2'd0;
      idle_q     <= 1'b0;
    end else if (!idle_now) begin
      idle_count <= 2'd0;
      idle_q     <= 1'b0;
    end else if (idle_count == 2'd3) begin
      idle_q <= 1'b1;
    end else begin
      idle_count <= idle_count + 2'd1;
    end
  end

  assign clean_start      = start_q;
  assign clean_invalidate = invalidate_q;
  assign clean_busy       = busy_q;
  assign block_idle       = idle_q;
  assign banks_ready      = (bank_ready_q == 4'hF);

endmodule
