package ccu_tb_pkg;

  // OPERATIONS
  typedef struct packed {
    logic [23:0] dest;
    logic [1:0]  tc;
    logic [15:0] amount;                    // demand of a check, credit of a return
    logic [11:0] tag;
    logic [31:0] not_before;                // first cycle in which it may be offered
  } op_t;

  // HASH
  function automatic logic [8:0] hash_index(input logic [23:0] dest);
    return dest[8:0] ^ dest[17:9] ^ {3'b000, dest[23:18]};
  endfunction

  function automatic logic [1:0] hash_bank(input logic [23:0] dest);
    logic [8:0] index;
    index = hash_index(dest);
    return index[1:0];
  endfunction

  function automatic logic [6:0] hash_set(input logic [23:0] dest);
    logic [8:0] index;
    index = hash_index(dest);
    return index[8:2];
  endfunction

  function automatic logic [14:0] hash_tag(input logic [23:0] dest);
    return dest[23:9];
  endfunction

  // Inverse of the hash, used to pick destinations by bank and set.
  function automatic logic [23:0] dest_of(input logic [1:0] bank, input logic [6:0] set, input logic [14:0] tag);
    logic [8:0] low;
    low = {set, bank} ^ tag[8:0] ^ {3'b000, tag[14:9]};
    return {tag, low};
  endfunction

  // RECORDS
  function automatic logic [39:0] record_addr(input logic [12:0] base, input logic [23:0] dest);
    return {base, dest, 3'b000};
  endfunction

  function automatic logic [15:0] class_of(input logic [63:0] record, input logic [1:0] tc);
    return record[16*tc +: 16];
  endfunction

  function automatic logic [63:0] with_class(input logic [63:0] record, input logic [1:0] tc, input logic [15:0] value);
    logic [63:0] result;
    result = record;
    result[16*tc +: 16] = value;
    return result;
  endfunction

  // RANDOM NUMBERS
  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

endpackage
