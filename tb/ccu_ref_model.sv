// Sequential credit table that every accepted operation is applied to, in acceptance order.
module ccu_ref_model;
  import ccu_tb_pkg::*;

  logic [63:0] table_value [int];
  logic [63:0] history [int][$];          // values since the last write back seen
  int          checks_granted = 0;
  int          checks_denied = 0;
  int          returns_applied = 0;
  int          returns_saturated = 0;

  // TABLE
  function automatic bit known(input logic [23:0] dest);
    return table_value.exists(int'(dest));
  endfunction

  function automatic void load(input logic [23:0] dest, input logic [63:0] record);
    table_value[int'(dest)] = record;
    history[int'(dest)] = {record};
  endfunction

  function automatic logic [63:0] value(input logic [23:0] dest);
    return table_value[int'(dest)];
  endfunction

  function automatic void forget(input logic [23:0] dest);
    table_value.delete(int'(dest));
    history.delete(int'(dest));
  endfunction

  function automatic void forget_all();
    table_value.delete();
    history.delete();
  endfunction

  function automatic void all_dests(output int dests [$]);
    dests.delete();
    foreach (table_value[dest]) dests.push_back(dest);
  endfunction

  // OPERATIONS
  function automatic void apply_return(input logic [23:0] dest, input logic [1:0] tc, input logic [15:0] credit);
    logic [16:0] sum;
    logic [63:0] record;
    record = table_value[int'(dest)];
    sum = {1'b0, class_of(record, tc)} + {1'b0, credit};
    if (sum[16]) begin
      sum[15:0] = 16'hFFFF;
      returns_saturated++;
    end
    record = with_class(record, tc, sum[15:0]);
    table_value[int'(dest)] = record;
    history[int'(dest)].push_back(record);
    returns_applied++;
  endfunction

  function automatic bit apply_check(input logic [23:0] dest, input logic [1:0] tc, input logic [15:0] demand);
    logic [63:0] record;
    logic [15:0] counter;
    record = table_value[int'(dest)];
    counter = class_of(record, tc);
    if (counter < demand) begin
      checks_denied++;
      return 1'b0;
    end
    record = with_class(record, tc, counter - demand);
    table_value[int'(dest)] = record;
    history[int'(dest)].push_back(record);
    checks_granted++;
    return 1'b1;
  endfunction

  // WRITE BACKS
  // A written record must be a value that the table held after an operation that came after the
  // previous write of the same record, because a victim carries the line as it stood when it left
  // the bank, and only an operation makes a line dirty. The first entry of the history is the
  // value as loaded or as last written.
  function automatic bit match_write(input logic [23:0] dest, input logic [63:0] record);
    int position;
    if (!history.exists(int'(dest))) begin
      return 1'b0;
    end
    position = -1;
    foreach (history[int'(dest)][i]) begin
      if (position < 0 && i > 0 && history[int'(dest)][i] == record) begin
        position = i;
      end
    end
    if (position < 0) begin
      return 1'b0;
    end
    for (int i = 0; i < position; i++) history[int'(dest)].delete(0);
    return 1'b1;
  endfunction

  // The record as loaded or as last written, with no operation after it.
  function automatic bit unchanged_since_write(input logic [23:0] dest, input logic [63:0] record);
    return history.exists(int'(dest)) && history[int'(dest)].size() > 0 && history[int'(dest)][0] == record;
  endfunction

endmodule
