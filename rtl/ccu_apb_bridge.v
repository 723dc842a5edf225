// APB3 slave in the pclk domain and its request and acknowledge bridge into the clk domain.
module ccu_apb_bridge (
  input         pclk,
  input         apb_rst_n,
  input         core_on_pclk,     // core out of reset, synchronized to pclk
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  input         clk,
  input         bridge_rst_n,
  output        reg_valid,        // one access per request, for one clk cycle
  output        reg_write,
  output [9:0]  reg_addr,         // word address
  output [31:0] reg_wdata,
  input  [31:0] reg_rdata,
  input         reg_error
);

  localparam [1:0] IDLE      = 2'd0;
  localparam [1:0] WAIT_ACK  = 2'd1;
  localparam [1:0] WAIT_DROP = 2'd2;

  // PCLK HALF
  reg  [1:0]  state;
  reg         request;
  reg         hold_write;
  reg  [9:0]  hold_addr;
  reg  [31:0] hold_wdata;
  reg         pready_q;
  reg         pslverr_q;
  reg  [31:0] prdata_q;

  reg         acknowledge;
  reg         error_hold;
  reg  [31:0] rdata_hold;

  wire ack_seen;

  ccu_sync u_ack_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  wire access = apb_psel && apb_penable && !pready_q;
  wire start_request = (state == IDLE) && access && !ack_seen;

  // While the core is in reset the slave answers every access with an
  // error itself, because the clk half gives no acknowledge.
  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      state      <= IDLE;
      request    <= 1'b0;
      pready_q   <= 1'b0;
      pslverr_q  <= 1'b0;
      prdata_q   <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      if (!core_on_pclk) begin
        state   <= IDLE;
        request <= 1'b0;
        if (access) begin
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q  <= 32'd0;
        end
      end else begin
        case (state)
          IDLE: begin
            if (start_request) begin
              state   <= WAIT_ACK;
              request <= 1'b1;
            end
          end
          WAIT_ACK: begin
            if (ack_seen) begin
              state     <= WAIT_DROP;
              request   <= 1'b0;
              pready_q  <= 1'b1;
              pslverr_q <= error_hold;
              prdata_q  <= rdata_hold;
            end
          end
          default: begin
            if (!ack_seen) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // The request's write flag, address and data change only when a request
  // starts, which the clk half cannot be serving then, and no reset clears
  // them, so the clk half never samples them while they change.
  always @(posedge pclk) begin
    if (apb_rst_n && core_on_pclk && start_request) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

  // CLK HALF
  // After a reset the clk half waits to see the request low once, so a
  // request left high from before the reset is never served.
  reg  armed;
  wire request_seen;

  ccu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  wire serve = request_seen && armed && !acknowledge;

  always @(posedge clk) begin
    if (!bridge_rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // The acknowledge, the error and the read data have no reset: the pclk
  // half may be about to take them when the clk half's reset falls, and it
  // learns of that reset only two pclk edges later. They change only when a
  // request is served, which needs the clk half out of reset, and when the
  // request is low, which the pclk half makes it once it has taken them or
  // has seen either reset.
  always @(posedge clk) begin
    if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
      error_hold  <= reg_error;
      rdata_hold  <= reg_error ? 32'd0 : reg_rdata;
    end
  end

  assign reg_valid = serve;
  assign reg_write = hold_write;
  assign reg_addr  = hold_addr;
  assign reg_wdata = hold_wdata;

endmodule
