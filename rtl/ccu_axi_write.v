// AXI write master for victims, with write responses counted for the fence.
module ccu_axi_write (
  input         clk,
  input         rst_n,
  input  [12:0] table_base,

  // victim writeback buffer
  input         victim_head_valid,
  input  [63:0] victim_head_data,
  output        victim_pop,

  // AXI write channels
  output        awvalid,
  input         awready,
  output [39:0] awaddr,
  output        wvalid,
  input         wready,
  output [63:0] wdata,
  input         bvalid,
  output        bready,
  input  [1:0]  bresp,

  output [3:0]  vic_credit,
  output [23:0] responses_seen,
  output        write_error,
  output        idle
);

  // VICTIM WORDS
  reg        have_address;
  reg [25:0] address_word;     // {bank, destination}
  reg [23:0] issued;
  reg [23:0] responses;

  wire [23:0] in_flight  = issued - responses;
  wire        room       = (in_flight < 24'd63);
  wire        aw_spare_valid;
  wire        w_spare_valid;

  wire take_address = !have_address && victim_head_valid;
  wire take_record  = have_address && victim_head_valid && !aw_spare_valid && !w_spare_valid && room;

  assign victim_pop = take_address || take_record;

  wire [1:0]  bank = address_word[25:24];
  wire [23:0] dest = address_word[23:0];

  reg [3:0] vic_credit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      have_address <= 1'b0;
      address_word <= 26'd0;
      issued       <= 24'd0;
      vic_credit_q <= 4'd0;
    end else begin
      vic_credit_q <= take_record ? (4'd1 << bank) : 4'd0;
      if (take_address) begin
        have_address <= 1'b1;
        address_word <= victim_head_data[25:0];
      end else if (take_record) begin
        have_address <= 1'b0;
        issued       <= issued + 24'd1;
      end
    end
  end

  // AW AND W SLICES
  // Address and data enter their slices together and leave on their own handshakes.
  reg        awvalid_q;
  reg [39:0] awaddr_q;
  reg        aw_spare_q;
  reg [39:0] aw_spare_addr;
  reg        wvalid_q;
  reg [63:0] wdata_q;
  reg        w_spare_q;
  reg [63:0] w_spare_data;

  wire [39:0] source_addr = {table_base, dest, 3'b000};
  wire        aw_free     = !awvalid_q || awready;
  wire        w_free      = !wvalid_q || wready;

  always @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q  <= 1'b0;
      awaddr_q   <= 40'd0;
      aw_spare_q <= 1'b0;
    end else if (aw_free) begin
      awvalid_q  <= aw_spare_q || take_record;
      aw_spare_q <= 1'b0;
      if (aw_spare_q) begin
        awaddr_q <= aw_spare_addr;
      end else if (take_record) begin
        awaddr_q <= source_addr;
      end
    end else if (take_record) begin
      aw_spare_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q  <= 1'b0;
      wdata_q   <= 64'd0;
      w_spare_q <= 1'b0;
    end else if (w_free) begin
      wvalid_q  <= w_spare_q || take_record;
      w_spare_q <= 1'b0;
      if (w_spare_q) begin
        wdata_q <= w_spare_data;
      end else if (take_record) begin
        wdata_q <= victim_head_data;
      end
    end else if (take_record) begin
      w_spare_q <= 1'b1;
    end
  end

  // An empty spare follows the source on every edge, so awready and wready
  // reach only the output registers' enables.
  always @(posedge clk) begin
    if (!rst_n) begin
      aw_spare_addr <= 40'd0;
      w_spare_data  <= 64'd0;
    end else begin
      if (!aw_spare_q) begin
        aw_spare_addr <= source_addr;
      end
      if (!w_spare_q) begin
        w_spare_data <= victim_head_data;
      end
    end
  end

  assign aw_spare_valid = aw_spare_q;
  assign w_spare_valid  = w_spare_q;
  assign awvalid        = awvalid_q;
  assign awaddr         = awaddr_q;
  assign wvalid         = wvalid_q;
  assign wdata          = wdata_q;

  // WRITE RESPONSES
  reg bready_q;
  reg response_q;
  reg write_error_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      bready_q      <= 1'b0;
      response_q    <= 1'b0;
      write_error_q <= 1'b0;
      responses     <= 24'd0;
    end else begin
      bready_q      <= 1'b1;
      response_q    <= bvalid && bready_q;
      write_error_q <= bvalid && bready_q && (bresp != 2'b00);
      responses     <= responses + {23'd0, response_q};
    end
  end

  assign bready         = bready_q;
  assign vic_credit     = vic_credit_q;
  assign responses_seen = responses;
  assign write_error    = write_error_q;
  assign idle           = !have_address && !awvalid_q && !wvalid_q && !aw_spare_q && !w_spare_q
                          && (in_flight == 24'd0) && !response_q;

endmodule
