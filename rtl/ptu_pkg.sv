// PTU shared definitions

package ptu_pkg;

  // sizes
  localparam int CLIENTS = 24;
  localparam int EDGE_CLIENTS = 12;
  localparam int BANKS = 8;
  localparam int BANK_CLIENTS = 3;
  localparam int TAG_W = 7;
  localparam int FENCE_ID_W = 21;
  localparam int MSG_W = 80;
  localparam int CMD_W = 128;
  localparam int CPL_W = 32;
  localparam int PA_W = 52;
  localparam int PAGE_W = 41;
  localparam int COUNT_W = 16;
  localparam int MSG_COUNT_W = 24;
  localparam int CREDIT_W = 5;
  localparam int WINDOW = 16;
  localparam int ACK_RUNS = 16;
  localparam int HALF_DEPTH = 256;
  localparam int RANGE_DEPTH = 128;
  localparam int MAX_OUTSTANDING = 64;

  // command beat kinds, cmd_data[127:126]
  localparam logic [1:0] KIND_PTE = 2'b00;
  localparam logic [1:0] KIND_RANGE = 2'b01;
  localparam logic [1:0] KIND_FENCE = 2'b10;
  localparam logic [1:0] KIND_BAD = 2'b11;

  // command beat fields
  localparam int CMD_KIND_LSB = 126;
  localparam int CMD_TAG_LSB = 113;
  localparam int CMD_RSVD_LSB = 120;
  localparam int CMD_PTE_LSB = 0;
  localparam int CMD_PA_LSB = 64;
  localparam int CMD_PAGE_LSB = 0;
  localparam int CMD_COUNT_LSB = 41;
  localparam int CMD_FENCE_LSB = 0;

  // range list word
  localparam int RL_PAGE_LSB = 0;
  localparam int RL_COUNT_LSB = 41;
  localparam int RL_TAG_LSB = 57;

  // invalidation message
  localparam int MSG_PAGE_LSB = 0;
  localparam int MSG_COUNT_LSB = 41;
  localparam int MSG_TAG_LSB = 65;
  localparam int MSG_EOE_BIT = 72;
  localparam int MSG_ALL_BIT = 73;
  localparam int MSG_MARKER_BIT = 74;
  localparam int MSG_SEQ_LSB = 75;
  localparam int MSG_SEQ_W = 5;

  // completion word
  localparam int CPL_FENCE_LSB = 0;
  localparam int CPL_TAG_LSB = 21;
  localparam int CPL_STATUS_LSB = 28;

  // completion status bits
  localparam int ST_INV_ALL = 0;
  localparam int ST_WRITE_ERROR = 1;
  localparam int ST_CMD_ERROR = 2;
  localparam int ST_PARTIAL = 3;
  localparam int STATUS_W = 4;

endpackage
