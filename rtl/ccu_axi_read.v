// AXI read master: miss requests behind the write fence out, read data back to the banks as fills.
module ccu_axi_read (
  clk,
  rst_n,
  scan_en,
  table_base,
  responses_seen,
  miss_head_valid,
  miss_head_data,
  miss_head_load,
  miss_next_data,
  miss_pop,
  arvalid,
  arready,
  araddr,
  arid,
  rvalid,
  rready,
  rdata,
  rresp,
  rid,
  fill_valid,
  fill_entry,
  fill_error,
  fill_data,
  fill_credit,
  read_error,
  read_error_dest,
  idle
);

/* verilator lint_off UNUSEDPARAM */
`include "ccu_params.vh"
/* verilator lint_on UNUSEDPARAM */

  localparam MISS_WIDTH = 24 + 2 + ENTRY_BITS + SET_BITS + TAG_BITS;
  localparam BEAT_WIDTH = AXI_ID_BITS + 2 + 64;
  localparam ID_COUNT   = 4 * MSHR_ENTRIES;
  localparam FILL_BITS  = $clog2(FILL_BUF_DEPTH + 1);
  localparam [FILL_BITS-1:0] FILL_FULL = FILL_BUF_DEPTH;

  input                        clk;
  input                        rst_n;
  input                        scan_en;
  input  [12:0]                table_base;
  input  [23:0]                responses_seen;     // write responses received

  // miss request queue
  input                        miss_head_valid;
  input  [MISS_WIDTH-1:0]      miss_head_data;     // {fence stamp, bank, entry, set, tag}
  input                        miss_head_load;
  input  [MISS_WIDTH-1:0]      miss_next_data;
  output                       miss_pop;

  // AXI read channels
  output                       arvalid;
  input                        arready;
  output [39:0]                araddr;
  output [AXI_ID_BITS-1:0]     arid;
  input                        rvalid;
  output                       rready;
  input  [63:0]                rdata;
  input  [1:0]                 rresp;
  input  [AXI_ID_BITS-1:0]     rid;

  // fill lanes
  output [3:0]                 fill_valid;
  output [ENTRY_BITS-1:0]      fill_entry;
  output                       fill_error;
  output [63:0]                fill_data;
  input  [3:0]                 fill_credit;

  output                       read_error;
  output [23:0]                read_error_dest;
  output                       idle;

  // WRITE FENCE
  // The stamp counts the victims that entered the writeback buffer before
  // the miss request, and the fence is met once the write responses reach
  // it. Both counts wrap. The compare stays right while fewer than 2^23
  // write responses arrive during the wait of one read, so the counts are
  // 24 bits wide, because cleans can keep the write channel busy while
  // the read channel is held.
  // The compare is registered, and made for the entry that becomes the head
  // at the same edge. The response count only grows, so a result one cycle
  // old can only delay a read, never release it early.
  reg         fence_met;
  wire [23:0] head_gap = responses_seen - miss_head_data[MISS_WIDTH-1 -: 24];
  wire [23:0] next_gap = responses_seen - miss_next_data[MISS_WIDTH-1 -: 24];

  always @(posedge clk) begin
    if (!rst_n) begin
      fence_met <= 1'b0;
    end else begin
      fence_met <= miss_head_load ? !next_gap[23] : !head_gap[23];
    end
  end

  wire [1:0]                miss_bank  = miss_head_data[MISS_WIDTH-25 -: 2];
  wire [ENTRY_BITS-1:0]     miss_entry = miss_head_data[SET_BITS+TAG_BITS +: ENTRY_BITS];
  wire [SET_BITS+TAG_BITS-1:0] miss_line = miss_head_data[SET_BITS+TAG_BITS-1:0];
  wire [6:0]                miss_set   = miss_line[21:15];
  wire [14:0]               miss_tag   = miss_line[14:0];

  wire                      source_valid = miss_head_valid && fence_met;

  // RECORD ADDRESS
  wire [8:0]  index = {miss_set, miss_bank};
  wire [23:0] dest  = {miss_tag, index ^ miss_tag[8:0] ^ {3'b000, miss_tag[14:9]}};

  // AR SLICE
  // A spare entry lets the queue pop without looking at arready.
  reg                    arvalid_q;
  reg [39:0]             araddr_q;
  reg [AXI_ID_BITS-1:0]  arid_q;
  reg                    spare_valid;
  reg [39:0]             spare_addr;
  reg [AXI_ID_BITS-1:0]  spare_id;

  wire                   source_take = source_valid && !spare_valid;
  wire                   main_free   = !arvalid_q || arready;
  wire [39:0]            source_addr = {table_base, dest, 3'b000};
  wire [AXI_ID_BITS-1:0] source_id   = {miss_bank, miss_entry};

  always @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q   <= 1'b0;
      araddr_q    <= 40'd0;
      arid_q      <= {AXI_ID_BITS{1'b0}};
      spare_valid <= 1'b0;
    end else if (main_free) begin
      arvalid_q   <= spare_valid || source_take;
      spare_valid <= 1'b0;
      if (spare_valid) begin
        araddr_q <= spare_addr;
        arid_q   <= spare_id;
      end else if (source_take) begin
        araddr_q <= source_addr;
        arid_q   <= source_id;
      end
    end else if (source_take) begin
      spare_valid <= 1'b1;
    end
  end

  // The empty spare follows the source on every edge, so arready reaches
  // only the output register's enable.
  always @(posedge clk) begin
    if (!rst_n) begin
      spare_addr <= 40'd0;
      spare_id   <= {AXI_ID_BITS{1'b0}};
    end else if (!spare_valid) begin
      spare_addr <= source_addr;
      spare_id   <= source_id;
    end
  end

  assign miss_pop = source_take;
  assign arvalid  = arvalid_q;
  assign araddr   = araddr_q;
  assign arid     = arid_q;

  // DESTINATIONS BY ID
  // Kept only to report the destination of a read error.
  wire [ID_COUNT*22-1:0] id_line;

  genvar i;
  generate
    for (i = 0; i < ID_COUNT; i = i + 1) begin : g_id
      wire       id_clk;
      reg [21:0] line_q;

      ccu_clock_gate u_gate (
        .clk       (clk),
        .enable    (source_take && (source_id == i)),
        .scan_en   (scan_en),
        .gated_clk (id_clk)
      );

      always @(posedge id_clk) begin
        line_q <= miss_line;
      end

      assign id_line[i*22 +: 22] = line_q;
    end
  endgenerate

  // R SKID
  wire                  beat_valid;
  wire [BEAT_WIDTH-1:0] beat;
  wire                  beat_take;
  wire                  beat_skid_valid;

  ccu_ingress #(
    .WIDTH (BEAT_WIDTH),
    .SIDE  (1)
  ) u_r_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (1'b1),
    .port_valid   (rvalid),
    .port_ready   (rready),
    .port_data    ({rid, rresp, rdata}),
    .main_valid   (beat_valid),
    .main_fresh   (),
    .main_data    (beat),
    .main_side    (),
    .main_side_in (1'b0),
    .skid_valid   (beat_skid_valid),
    .skid_fresh   (),
    .skid_data    (),
    .skid_side    (),
    .skid_side_in (1'b0),
    .take         (beat_take)
  );

  // FILL LANES
  wire [AXI_ID_BITS-1:0] beat_id    = beat[BEAT_WIDTH-1 -: AXI_ID_BITS];
  wire [1:0]             beat_bank  = beat_id[AXI_ID_BITS-1 -: 2];
  wire                   beat_error = (beat[65:64] != 2'b00);

  reg  [3:0]                 fill_credit_q;
  reg  [3:0]                 fill_valid_q;
  reg  [ENTRY_BITS-1:0]      fill_entry_q;
  reg                        fill_error_q;
  reg  [63:0]                fill_data_q;
  wire [4*FILL_BITS-1:0]     fill_credits;
  wire [3:0]                 fill_to;

  wire fill_go = beat_valid && (fill_credits[beat_bank*FILL_BITS +: FILL_BITS] != {FILL_BITS{1'b0}});

  assign beat_take = fill_go;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      reg [FILL_BITS-1:0] credits_q;

      assign fill_to[b] = fill_go && (beat_bank == b);

      always @(posedge clk) begin
        if (!rst_n) begin
          credits_q <= FILL_FULL;
        end else begin
          credits_q <= credits_q
                       + {{(FILL_BITS-1){1'b0}}, fill_credit_q[b]}
                       - {{(FILL_BITS-1){1'b0}}, fill_to[b]};
        end
      end

      assign fill_credits[b*FILL_BITS +: FILL_BITS] = credits_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_credit_q <= 4'd0;
      fill_valid_q  <= 4'd0;
      fill_entry_q  <= {ENTRY_BITS{1'b0}};
      fill_error_q  <= 1'b0;
      fill_data_q   <= 64'd0;
    end else begin
      fill_credit_q <= fill_credit;
      fill_valid_q  <= fill_to;
      if (fill_go) begin
        fill_entry_q <= beat_id[ENTRY_BITS-1:0];
        fill_error_q <= beat_error;
        fill_data_q  <= beat[63:0];
      end
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_entry = fill_entry_q;
  assign fill_error = fill_error_q;
  assign fill_data  = fill_data_q;

  // READ ERRORS
  reg        read_error_q;
  reg [23:0] read_error_dest_q;

  wire [21:0] error_line  = id_line[beat_id*22 +: 22];
  wire [8:0]  error_index = {error_line[21:15], beat_bank};
  wire [14:0] error_tag   = error_line[14:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_error_q      <= 1'b0;
      read_error_dest_q <= 24'd0;
    end else begin
      read_error_q <= fill_go && beat_error;
      if (fill_go && beat_error) begin
        read_error_dest_q <= {error_tag, error_index ^ error_tag[8:0] ^ {3'b000, error_tag[14:9]}};
      end
    end
  end

  assign read_error      = read_error_q;
  assign read_error_dest = read_error_dest_q;

  // OUTSTANDING READS
  reg [7:0] outstanding;

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding + {7'd0, source_take} - {7'd0, fill_go};
    end
  end

  wire fills_home = (fill_credits == {4{FILL_FULL}}) && (fill_credit_q == 4'd0);

  assign idle = (outstanding == 8'd0) && !miss_head_valid && !spare_valid && !arvalid_q
                && !beat_valid && !beat_skid_valid && (fill_valid_q == 4'd0) && fills_home;

endmodule
