// Port register with one skid entry behind a registered ready.
module ccu_ingress #(
  parameter WIDTH = 8,
  parameter SIDE  = 1
) (
  input              clk,
  input              rst_n,
  input              enable,
  input              port_valid,
  output             port_ready,
  input  [WIDTH-1:0] port_data,
  output             main_valid,
  output             main_fresh,   // main was loaded from the port at the last edge
  output [WIDTH-1:0] main_data,
  output [SIDE-1:0]  main_side,
  input  [SIDE-1:0]  main_side_in, // side field of main after this edge, if main stays
  output             skid_valid,
  output             skid_fresh,
  output [WIDTH-1:0] skid_data,
  output [SIDE-1:0]  skid_side,
  input  [SIDE-1:0]  skid_side_in, // side field of the skid entry after this edge, if it stays or moves
  input              take          // main leaves at this edge
);

  reg             ready_q;
  reg             main_valid_q;
  reg             main_fresh_q;
  reg [WIDTH-1:0] main_data_q;
  reg [SIDE-1:0]  main_side_q;
  reg             skid_valid_q;
  reg             skid_fresh_q;
  reg [WIDTH-1:0] skid_data_q;
  reg [SIDE-1:0]  skid_side_q;

  wire accept    = port_valid && ready_q;
  wire main_free = !main_valid_q || take;

  // NEXT OCCUPANCY
  wire main_load_skid = main_free && skid_valid_q;
  wire main_load_port = main_free && !skid_valid_q && accept;
  wire skid_load_port = accept && !main_load_port;
  wire skid_keep      = skid_valid_q && !main_free;

  wire main_valid_next = main_free ? (skid_valid_q || accept) : 1'b1;
  wire skid_valid_next = skid_keep || skid_load_port;

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      main_valid_q <= 1'b0;
      main_fresh_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_fresh_q <= 1'b0;
    end else begin
      ready_q      <= enable && !skid_valid_next;
      main_valid_q <= main_valid_next;
      main_fresh_q <= main_load_port;
      skid_valid_q <= skid_valid_next;
      skid_fresh_q <= skid_load_port;
    end
  end

  // DATA
  // A free register samples the port on every edge, and the valid flags
  // above decide whether it holds a transfer. port_valid then reaches only
  // the control flops and not the data enables. The side field of a register
  // loaded from the port is ignored while it is fresh.
  always @(posedge clk) begin
    if (!rst_n) begin
      main_data_q <= {WIDTH{1'b0}};
      main_side_q <= {SIDE{1'b0}};
      skid_data_q <= {WIDTH{1'b0}};
      skid_side_q <= {SIDE{1'b0}};
    end else begin
      if (main_free) begin
        main_data_q <= skid_valid_q ? skid_data_q : port_data;
      end
      main_side_q <= main_load_skid ? skid_side_in : main_side_in;
      if (!skid_valid_q) begin
        skid_data_q <= port_data;
      end
      skid_side_q <= skid_side_in;
    end
  end

  assign port_ready = ready_q;
  assign main_valid = main_valid_q;
  assign main_fresh = main_fresh_q;
  assign main_data  = main_data_q;
  assign main_side  = main_side_q;
  assign skid_valid = skid_valid_q;
  assign skid_fresh = skid_fresh_q;
  assign skid_data  = skid_data_q;
  assign skid_side  = skid_side_q;

endmodule
