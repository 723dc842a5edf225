// APB3 master that runs one access at a time and checks the slave's timing.
module ccu_apb_master (
  input               pclk,
  input               presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input        [31:0] prdata,
  input               pready,
  input               pslverr
);

  localparam int WAIT_LIMIT = 4000;

  int errors = 0;
  int accesses = 0;
  int last_wait = 0;                        // pclk cycles with PREADY low in the last access

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t apb: %s", $time, text);
  endfunction

  // ACCESS
  // An access that presetn cuts short ends at once with aborted set.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    int waits;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= data;
    @(posedge pclk);
    if (!presetn) begin
      psel <= 1'b0;
      aborted = 1'b1;
      return;
    end
    penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        psel <= 1'b0;
        penable <= 1'b0;
        aborted = 1'b1;
        return;
      end
      if (pready) break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("no PREADY after %0d cycles at address %h", waits, addr));
        psel <= 1'b0;
        penable <= 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    if (waits == 0) fail($sformatf("PREADY high in the first access cycle at address %h", addr));
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    accesses++;
    last_wait = waits;
  endtask

endmodule
