package parser_pkg;

  // sizing parameter, 2 to 10
  localparam int EXTRACTORS = 10;

  // structure
  localparam int LANES = 4;
  localparam int CONTAINERS = 16;
  localparam int CONTEXTS = 5;
  localparam int LANE_MACROS = 15;
  localparam int MERGE_MACROS = 9;
  localparam int MACROS = LANES * LANE_MACROS + MERGE_MACROS + 1;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 16;
  localparam int MERGE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + MERGE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // extract instruction
  localparam int INSTRUCTION_BITS = 4 + 12 * EXTRACTORS;

  // parse status
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_MISS = 3'd1;
  localparam logic [2:0] STATUS_DEPTH = 3'd2;
  localparam logic [2:0] STATUS_TRUNCATED = 3'd3;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ID_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CREDIT_LIMIT = 16'h0010;
  localparam logic [15:0] ADDR_CREDIT_OUTSTANDING = 16'h0014;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0020;
  localparam logic [15:0] ADDR_BIST_FAIL0 = 16'h0024;
  localparam logic [15:0] ADDR_BIST_FAIL1 = 16'h0028;
  localparam logic [15:0] ADDR_BIST_FAIL2 = 16'h002C;
  localparam logic [15:0] ADDR_STAGE0 = 16'h0030;
  localparam logic [15:0] ADDR_LENGTH_RULE = 16'h0100;
  localparam logic [15:0] ADDR_WIDTH = 16'h0140;
  localparam logic [15:0] ADDR_TENANT = 16'h1000;
  localparam logic [15:0] ADDR_TRANSITION = 16'h4000;
  localparam logic [15:0] ADDR_EXTRACT = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h5052_5331;

endpackage
