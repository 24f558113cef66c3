package rce_pkg;

  // completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REQUEST = 2'd1;
  localparam logic [1:0] STATUS_RECORD = 2'd2;
  localparam logic [1:0] STATUS_BUS = 2'd3;

  // request operations
  localparam logic [1:0] OP_GROW = 2'd0;
  localparam logic [1:0] OP_INVALIDATE = 2'd1;

  // request fields
  localparam int REQ_PAGE_LSB = 0;
  localparam int REQ_LINE_LSB = 28;
  localparam int REQ_NEW_LSB = 34;
  localparam int REQ_OLD_LSB = 38;
  localparam int REQ_ID_LSB = 42;
  localparam int REQ_OP_LSB = 50;
  localparam int REQ_RSVD_LSB = 52;

  // tag word of a cache way
  localparam int TAG_VALID = 20;
  localparam int TAG_BUSY = 21;
  localparam int TAG_OVF_LSB = 22;

  // lookup outcomes
  localparam logic [1:0] LOOKUP_DONE = 2'd0;
  localparam logic [1:0] LOOKUP_MISS = 2'd1;
  localparam logic [1:0] LOOKUP_WAIT = 2'd2;
  localparam logic [1:0] LOOKUP_HIT = 2'd3;

  // lookup contexts ahead of the move contexts
  localparam int LOOKUPS = 4;

  // phases of a lookup context
  typedef enum logic [3:0] {
    LOOK_IDLE,
    LOOK_LOOKUP,
    LOOK_RESULT,
    LOOK_WAIT_SET,
    LOOK_FILL_AR,
    LOOK_FILL_R,
    LOOK_FILL_TAG,
    LOOK_OFFSETS,
    LOOK_PARAMS,
    LOOK_SIZE,
    LOOK_READY,
    LOOK_COMPLETE
  } look_phase_t;

  // phases of a move context
  typedef enum logic [3:0] {
    MOVE_IDLE,
    MOVE_DRAIN,
    MOVE_READ,
    MOVE_ORDER,
    MOVE_WRITE,
    MOVE_RESPONSE,
    MOVE_ERROR,
    MOVE_RELEASE,
    MOVE_COMPLETE
  } move_phase_t;

endpackage
