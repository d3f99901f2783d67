package tex_l1_pkg;

  // request and return fields
  localparam int LANES = 2;
  localparam int ADDR_W = 48;
  localparam int WAVE_W = 4;
  localparam int WAVES = 16;
  localparam int RTAG_W = 16;
  localparam int SECTOR_W = 256;

  // address map
  localparam int SECTOR_BIT = 5;
  localparam int BANK_LO = 6;
  localparam int BANK_W = 3;
  localparam int BANKS = 8;
  localparam int SET_LO = 9;
  localparam int SET_W = 5;
  localparam int SETS = 32;
  localparam int LTAG_LO = 14;
  localparam int LTAG_W = 34;
  localparam int WAYS = 4;

  // bank request address: {line tag, set, sector}
  localparam int BADDR_W = LTAG_W + SET_W + 1;

  // ordering resources per lane
  localparam int NODES = 128;
  localparam int NODE_W = 7;
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int RET_CREDITS = 8;

  // L2 identifiers: {epoch, bank, miss entry}
  localparam int ENTRY_W = 6;
  localparam int L2_ID_W = 1 + BANK_W + ENTRY_W;

  // bank to top queues
  localparam int BANK_IN_DEPTH = 4;
  localparam int MISS_QUEUE_DEPTH = 2;

endpackage
