// Sizes shared by the top and the bank partitions.

localparam MSHR_ENTRIES   = 32;                     // miss-status entries per bank, 8 to 32
localparam ENTRY_BITS     = $clog2(MSHR_ENTRIES);
localparam AXI_ID_BITS    = 2 + ENTRY_BITS;         // {bank, entry}
localparam SET_BITS       = 7;
localparam TAG_BITS       = 15;
localparam WAYS           = 4;
localparam IN_BUF_DEPTH   = 8;                      // bank input buffer, credits held by the top
localparam FILL_BUF_DEPTH = 2;                      // bank fill buffer, credits held by the top
localparam MSG_BUF_DEPTH  = 8;                      // top message buffer per bank, credits held by the bank
localparam ANS_BUF_DEPTH  = 8;                      // top answer buffer per bank, credits held by the bank
localparam VIC_CREDITS    = 16;                     // victim writeback slots per bank
