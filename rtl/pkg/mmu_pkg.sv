package mmu_pkg;

  // sizing
  localparam int QUEUES = 64;
  localparam int CLASSES = 8;
  localparam int QUEUE_BITS = $clog2(QUEUES);
  localparam int BANKS = 4;
  localparam int ENTRIES = 2048;
  localparam int ENTRY_BITS = 11;
  localparam int CELL_BITS = 13;
  localparam int CELLS = 8192;
  localparam int COUNT_BITS = 14;
  localparam int MACROS = 8;

  // link entry fields, each with its own parity bit
  localparam int NEXT_LSB = 0;
  localparam int NEXT_BITS = 15;
  localparam int PREV_LSB = 15;
  localparam int PREV_BITS = 12;
  localparam int FLAGS_LSB = 27;
  localparam int FLAGS_BITS = 4;

  // cell flags
  localparam int FLAG_START = 0;
  localparam int FLAG_END = 1;
  localparam int FLAG_TRUNC = 2;

  // scan chains per level
  localparam int BANK_CHAINS = 20;
  localparam int SELECT_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + SELECT_CHAINS + TOP_CHAINS;

  // bank operation codes in the enqueue slots
  localparam logic [1:0] ENQ_OP_LINK = 2'd1;
  localparam logic [1:0] ENQ_OP_MARK = 2'd2;

  // bank operation codes in the pushout slot
  localparam logic [1:0] PUSH_OP_UNLINK = 2'd1;
  localparam logic [1:0] PUSH_OP_WALK = 2'd2;
  localparam logic [1:0] PUSH_OP_LIMIT = 2'd3;

endpackage
