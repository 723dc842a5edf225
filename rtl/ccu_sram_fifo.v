// FIFO on one 128x64 two-port SRAM with a two-stage head prefetch.
module ccu_sram_fifo #(
  parameter WIDTH    = 64,
  parameter CAPACITY = 128    // entries in the SRAM and both head stages together
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  output             head_load,    // the head is loaded from next_data at this edge
  output [WIDTH-1:0] next_data,
  output [7:0]       count,
  output             full,
  output             empty
);

  localparam [7:0] LIMIT = CAPACITY;

  reg [6:0]       wr_ptr;
  reg [6:0]       rd_ptr;
  reg [7:0]       stored;       // words held in the SRAM
  reg [7:0]       total;
  reg             read_valid;   // SRAM output holds the word read at the last edge
  reg             head_valid_q;
  reg [WIDTH-1:0] head_q;

  wire [63:0] rd_data;
  wire [63:0] wr_word;

  generate
    if (WIDTH < 64) begin : g_pad
      assign wr_word = {{(64-WIDTH){1'b0}}, push_data};
    end else begin : g_full
      assign wr_word = push_data;
    end
  endgenerate

  wire do_push   = push && (total != LIMIT);
  wire do_pop    = pop && head_valid_q;
  wire head_free = !head_valid_q || do_pop;
  wire read_move = read_valid && head_free;

  // A word is read only once its write edge has passed, and the SRAM never
  // holds more than CAPACITY words, so the read and write pointers never
  // meet on one edge.
  wire rd_en = (stored != 8'd0) && (!read_valid || read_move);

  // SRAM
  ccu_sram_2p u_sram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_ptr),
    .rd_data (rd_data),
    .wr_en   (do_push),
    .wr_addr (wr_ptr),
    .wr_data (wr_word),
    .wr_mask ({64{1'b1}})
  );

  // POINTERS AND COUNTS
  always @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr     <= 7'd0;
      rd_ptr     <= 7'd0;
      stored     <= 8'd0;
      total      <= 8'd0;
      read_valid <= 1'b0;
    end else begin
      if (do_push) begin
        wr_ptr <= wr_ptr + 7'd1;
      end
      if (rd_en) begin
        rd_ptr <= rd_ptr + 7'd1;
      end
      stored     <= stored + {7'd0, do_push} - {7'd0, rd_en};
      total      <= total + {7'd0, do_push} - {7'd0, do_pop};
      read_valid <= rd_en || (read_valid && !read_move);
    end
  end

  // HEAD
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q       <= {WIDTH{1'b0}};
    end else if (head_free) begin
      head_valid_q <= read_valid;
      if (read_valid) begin
        head_q <= rd_data[WIDTH-1:0];
      end
    end
  end

  assign head_valid = head_valid_q;
  assign head_load  = head_free && read_valid;
  assign next_data  = rd_data[WIDTH-1:0];
  assign head_data  = head_q;
  assign count      = total;
  assign full       = (total == LIMIT);
  assign empty      = (total == 8'd0);

endmodule
