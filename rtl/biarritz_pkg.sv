// Shared sizes and record types
package biarritz_pkg;

  localparam int CTX_W = 6;
  localparam int MAX_CTX = 64;
  localparam int SID_W = 3;
  localparam int NUM_SID = 8;
  localparam int CELL_W = 9;
  localparam int NUM_CELLS = 512;
  localparam int LEN_W = 11;
  localparam int TSN_W = 32;
  localparam int SSN_W = 16;
  localparam int EPOCH_W = 2;

  // window operation kinds
  typedef enum logic [1:0] {
    OP_DATA   = 2'd0,
    OP_RETIRE = 2'd1,
    OP_ARM    = 2'd2
  } op_kind_t;

  // window result kinds
  typedef enum logic [1:0] {
    RES_VERDICT = 2'd0,
    RES_ADVANCE = 2'd1,
    RES_ARMED   = 2'd2
  } res_kind_t;

  typedef enum logic [1:0] {
    VERDICT_DUPLICATE    = 2'd0,
    VERDICT_IN_ORDER     = 2'd1,
    VERDICT_OUT_OF_ORDER = 2'd2
  } verdict_t;

  // chunk fields carried from the parser to the commit logic
  typedef struct packed {
    logic [SID_W-1:0]  sid;
    logic [SSN_W-1:0]  ssn;
    logic              unordered;
    logic              first_frag;
    logic              last_frag;
    logic [LEN_W-1:0]  length;
    logic [CELL_W-1:0] first_cell;
    logic [CELL_W-1:0] last_cell;
    logic              stored;
  } chunk_info_t;

  // record that ends an item from the parser
  typedef enum logic [1:0] {
    REC_DATA = 2'd0,
    REC_SACK = 2'd1,
    REC_ARM  = 2'd2
  } rec_kind_t;

  typedef struct packed {
    rec_kind_t         kind;
    logic [CTX_W-1:0]  ctx;
    logic [TSN_W-1:0]  tsn;
    logic [SID_W-1:0]  sid;
    logic [SSN_W-1:0]  ssn;
    logic              unordered;
    logic              first_frag;
    logic              last_frag;
    logic [LEN_W-1:0]  length;
    logic              no_store;
    logic              truncated;
  } record_t;

  // descriptor word in u_desc, at the chunk's first cell
  typedef struct packed {
    logic [11:0]       tsn_low;
    logic [SSN_W-1:0]  ssn;
    logic [SID_W-1:0]  sid;
    logic              unordered;
    logic              first_frag;
    logic              last_frag;
    logic [LEN_W-1:0]  length;
    logic [CELL_W-1:0] last_cell;
    logic [CELL_W-1:0] park_next;
    logic              park_next_valid;
  } descriptor_t;

endpackage
