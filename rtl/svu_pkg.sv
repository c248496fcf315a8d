// Sizes and field widths shared by the stack virtualization unit.
package svu_pkg;

  // PIPES AND CONTEXTS
  localparam int NUM_PIPES = 4;
  localparam int CTX_PER_PIPE = 32;
  localparam int NUM_CTX = NUM_PIPES * CTX_PER_PIPE;
  localparam int CTX_W = 7;
  localparam int LOCAL_CTX_W = 5;

  // ENTRIES, PAGES AND BANKS
  localparam int ENTRY_W = 64;
  localparam int PAGE_ENTRIES = 8;
  localparam int BANK_PAGES = 32;
  localparam int BANK_ROWS = BANK_PAGES * PAGE_ENTRIES;
  localparam int BANK_W = 4;
  localparam int PAGE_INDEX_W = 5;
  localparam int PAGE_W = BANK_W + PAGE_INDEX_W;   // {bank, index}
  localparam int ROW_W = PAGE_INDEX_W + 3;         // {index, entry}
  localparam int MAX_BANKS = 16;

  // STACK DEPTH
  localparam int MAX_DEPTH = 8192;
  localparam int DEPTH_W = 14;                     // 0 to 8192
  localparam int LOGICAL_PAGE_W = 10;              // 0 to 1023
  localparam int RING_SLOTS = 8;
  localparam int SLOT_W = 3;

  // SPILL AND FILL
  localparam int STAGE_SLOTS = 8;
  localparam int FREE_COUNT_W = 10;
  localparam int PREFETCH_PAGES = 2;               // per pipe

  // REQUESTERS OF A BANK
  localparam int NUM_REQUESTERS = NUM_PIPES + 1;   // four pipes, then spill/fill
  localparam int SPILL_REQUESTER = NUM_PIPES;

  // AXI4 MASTER
  localparam int AXI_ADDR_W = 48;
  localparam int AXI_DATA_W = 128;
  localparam int AXI_ID_W = 3;
  localparam int SPILL_BASE_W = AXI_ADDR_W - 21;   // base is 2 MiB aligned

  // REGISTER PORT
  localparam int REG_ADDR_W = 6;
  localparam int REG_DATA_W = 32;

endpackage
