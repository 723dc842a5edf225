// Dirty bits and pseudo-LRU bits of the 128 sets of one bank.
module ccu_bank_state (
  input        clk,

  // read in B1
  input  [6:0] read_set,
  output [3:0] read_dirty,
  output [2:0] read_lru,

  // update at the end of B4, or clear from the tag walk
  input  [6:0] write_set,
  input        clear,              // dirty and pseudo-LRU bits of the set to zero
  input        touch,              // make the way most recently used
  input        dirty_set,
  input        dirty_clear,
  input  [3:0] way_onehot
);

  // The tree has a root bit that points to the half holding the next victim
  // (1 for ways 2 and 3) and one bit per half that points to the way in it.
  wire       upper   = way_onehot[2] || way_onehot[3];
  wire       odd     = way_onehot[1] || way_onehot[3];

  wire [3:0] dirty_rows [0:127];
  wire [2:0] lru_rows [0:127];

  genvar s;
  generate
    for (s = 0; s < 128; s = s + 1) begin : g_set
      reg [3:0] dirty_q;
      reg [2:0] lru_q;
      wire      selected = (write_set == s);

      always @(posedge clk) begin
        if (selected && clear) begin
          dirty_q <= 4'd0;
        end else if (selected && dirty_set) begin
          dirty_q <= dirty_q | way_onehot;
        end else if (selected && dirty_clear) begin
          dirty_q <= dirty_q & ~way_onehot;
        end
      end

      always @(posedge clk) begin
        if (selected && clear) begin
          lru_q <= 3'd0;
        end else if (selected && touch) begin
          lru_q[0] <= !upper;
          if (upper) begin
            lru_q[2] <= !odd;
          end else begin
            lru_q[1] <= !odd;
          end
        end
      end

      assign dirty_rows[s] = dirty_q;
      assign lru_rows[s]   = lru_q;
    end
  endgenerate

  assign read_dirty = dirty_rows[read_set];
  assign read_lru   = lru_rows[read_set];

endmodule
