// Scheduler package

package fps_pkg;

  // Sizes
  localparam int TAG_W = 7;
  localparam int AGE_W = 9;
  localparam int STAMP_W = 7;
  localparam int LAT_W = 5;
  localparam int MISS_W = 6;
  localparam int PAYLOAD_W = 46;
  localparam int UOP_W = PAYLOAD_W + AGE_W;
  localparam int ISS_W = 48;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int BANK_ENTRIES = 32;
  localparam int BANK_IDX_W = 5;
  localparam int NRB_ID_W = 8;
  localparam int PORTS = 4;
  localparam int LOAD_PIPES = 2;
  localparam int REGS = 128;
  localparam int COUNTERS = 11;

  // Pipeline constants
  localparam int ISSUE_LEAD = 5;
  localparam int PROMOTE_LEAD = 3;
  localparam int MAX_AHEAD = 63;

  // Payload fields, bit positions in the 46-bit word
  localparam int P_OP_LSB = 40;
  localparam int P_FMT_LSB = 38;
  localparam int P_RM_LSB = 35;
  localparam int P_DST_LSB = 28;
  localparam int P_SRC0_LSB = 21;
  localparam int P_SRC1_LSB = 14;
  localparam int P_SRC2_LSB = 7;
  localparam int P_SVALID_LSB = 4;
  localparam int P_DVALID = 3;
  localparam int P_CLASS_LSB = 0;

  // Operation classes, op[5:3]
  localparam logic [2:0] CLASS_FMA = 3'd0;
  localparam logic [2:0] CLASS_ADD = 3'd1;
  localparam logic [2:0] CLASS_DIV = 3'd2;
  localparam logic [2:0] CLASS_STD = 3'd3;
  localparam logic [2:0] CLASS_LOAD = 3'd4;

  // Register map, word addresses
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_LOAD_LAT = 8'h01;
  localparam logic [7:0] REG_DIV_LAT = 8'h02;
  localparam logic [7:0] REG_CLASS_LAT0 = 8'h03;
  localparam logic [7:0] REG_CLASS_LAT1 = 8'h04;
  localparam logic [7:0] REG_SNAPSHOT = 8'h08;
  localparam logic [7:0] REG_COUNT_BASE = 8'h10;

  // Configuration reset values
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] LOAD_LAT_RESET = 32'h0000_1404;
  localparam logic [31:0] DIV_LAT_RESET = 32'h1C08_140C;
  localparam logic [31:0] CLASS_LAT0_RESET = 32'h0605_0404;
  localparam logic [31:0] CLASS_LAT1_RESET = 32'h0310_0C08;

  // Configuration bundle as seen by the core
  typedef struct packed {
    logic count_en;
    logic [LAT_W-1:0] load_hit;
    logic [MISS_W-1:0] load_miss;
    logic [3:0][LAT_W-1:0] div_lat;
    logic [7:0][LAT_W-1:0] class_lat;
  } cfg_t;

  localparam int CFG_W = $bits(cfg_t);

endpackage
