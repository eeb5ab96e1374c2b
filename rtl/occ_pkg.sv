package occ_pkg;

  // list depth of each message bank
  localparam int SORT_DEPTH = 20;

  // field widths
  localparam int SLOT_W = 10;
  localparam int LSLOT_W = 8;
  localparam int SENDER_W = 9;
  localparam int BYTES_W = 24;
  localparam int COUNT_W = 14;
  localparam int DEPTH_W = 12;

  // header word
  localparam int HDR_SLOT_LO = 0;
  localparam int HDR_SENDER_LO = 10;
  localparam int HDR_OFFSET_LO = 19;
  localparam int HDR_COUNT_LO = 43;
  localparam int HDR_LENGTH_LO = 57;
  localparam int HDR_DEPTH_LO = 81;

  // host queue manager word
  localparam int HQM_OPEN_BIT = 0;
  localparam int HQM_SLOT_LO = 1;
  localparam int HQM_SENDER_LO = 11;
  localparam int HQM_LENGTH_LO = 20;

  // grant word
  localparam int GNT_SLOT_LO = 0;
  localparam int GNT_SENDER_LO = 10;
  localparam int GNT_OFFSET_LO = 19;

  // credits held after reset
  localparam int CREDITS_INIT = 16;

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_WINDOW = 10'h002;
  localparam logic [9:0] REG_TIMEOUT = 10'h003;
  localparam logic [9:0] REG_FILTER = 10'h004;
  localparam logic [9:0] REG_DEGREE = 10'h005;
  localparam logic [9:0] REG_STATUS = 10'h006;
  localparam logic [9:0] REG_THRESH1 = 10'h008;
  localparam logic [9:0] REG_THRESH7 = 10'h00E;
  localparam logic [9:0] REG_HDR_COUNT = 10'h010;
  localparam logic [9:0] REG_DROP_COUNT = 10'h011;
  localparam logic [9:0] REG_GRANT_COUNT = 10'h012;
  localparam logic [9:0] REG_REVOKE_COUNT = 10'h013;
  localparam logic [9:0] REG_SENDER_SEL = 10'h020;
  localparam logic [9:0] REG_SENDER_GRANTED = 10'h021;
  localparam logic [9:0] REG_SENDER_RECEIVED = 10'h022;
  localparam logic [9:0] REG_SENDER_LAST = 10'h023;

  localparam logic [31:0] ID_VALUE = 32'h4F43_4301;
  localparam logic [31:0] ERROR_RESPONSE = 32'h8000_0000;

  // reset values
  localparam logic [23:0] WINDOW_RESET = 24'h01_0000;
  localparam logic [23:0] TIMEOUT_RESET = 24'h00_4000;
  localparam logic [2:0] FILTER_RESET = 3'd3;

endpackage
