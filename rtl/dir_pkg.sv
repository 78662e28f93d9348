// ----------------------------------------------------------------------------
// dir_pkg.sv  Shared widths, codes and records of the slice
// ----------------------------------------------------------------------------

package dir_pkg;

  // Sizes
  localparam int WAYS          = 8;
  localparam int CORES         = 8;
  localparam int SET_WIDTH     = 8;
  localparam int TAG_WIDTH     = 16;
  localparam int LINE_WIDTH    = 24;
  localparam int ENTRY_WIDTH   = 6;
  localparam int SLOT_WIDTH    = 7;
  localparam int SLOTS         = 128;
  localparam int SLOTS_PER_RAM = 64;
  localparam int WORD_WIDTH    = 32;
  localparam int QUEUE_DEPTH   = 8;
  localparam int HOLD_DEPTH    = 4;

  // Request opcodes
  localparam logic [1:0] OP_READ_SHARED = 2'd0;
  localparam logic [1:0] OP_READ_UNIQUE = 2'd1;
  localparam logic [1:0] OP_EVICT       = 2'd2;
  localparam logic [1:0] OP_RESERVED    = 2'd3;

  // Grant kinds
  localparam logic [1:0] GRANT_SHARED     = 2'd0;
  localparam logic [1:0] GRANT_EXCLUSIVE  = 2'd1;
  localparam logic [1:0] GRANT_EVICT_DONE = 2'd2;
  localparam logic [1:0] GRANT_ERROR      = 2'd3;

  // Probe kinds
  localparam logic [3:0] PROBE_INVALIDATE      = 4'd0;
  localparam logic [3:0] PROBE_DOWNGRADE       = 4'd1;
  localparam logic [3:0] PROBE_BACK_INVALIDATE = 4'd2;
  localparam logic [3:0] PROBE_RECOVER         = 4'd3;

  // Reply kinds
  localparam logic [1:0] REPLY_ACK    = 2'd0;
  localparam logic [1:0] REPLY_REPORT = 2'd1;

  // Directory states
  localparam logic [1:0] STATE_INVALID   = 2'd0;
  localparam logic [1:0] STATE_SHARED    = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;
  localparam logic [1:0] STATE_UNUSED    = 2'd3;

  // Protocol error codes
  localparam logic [3:0] ERROR_STRAY_ACK       = 4'd1;
  localparam logic [3:0] ERROR_STRAY_REPORT    = 4'd2;
  localparam logic [3:0] ERROR_TAG_OVERFLOW    = 4'd3;
  localparam logic [3:0] ERROR_RESERVED_OPCODE = 4'd4;
  localparam logic [3:0] ERROR_REPORT_CONFLICT = 4'd5;
  localparam logic [3:0] ERROR_RESERVED_REPLY  = 4'd6;

  // Pipeline item kinds
  localparam logic [1:0] ITEM_REQUEST       = 2'd0;
  localparam logic [1:0] ITEM_RECOVER_PROBE = 2'd1;
  localparam logic [1:0] ITEM_REBUILD_WRITE = 2'd2;

  // Request as held in the skid buffer, the pending table and the busy-line table
  typedef struct packed {
    logic [LINE_WIDTH-1:0] line;
    logic [15:0]           l2_tag;
    logic [2:0]            core;
    logic [1:0]            opcode;
  } request_t;

  localparam int REQUEST_WIDTH = $bits(request_t);

  // Directory entry without check bits: entry bits 25:0
  typedef struct packed {
    logic [CORES-1:0]     presence;
    logic [1:0]           state;
    logic [TAG_WIDTH-1:0] tag;
  } dir_entry_t;

  // Lane result sent from CHECK to DECIDE
  typedef struct packed {
    logic       hit;
    logic       corrected;
    logic       uncorrectable;
    dir_entry_t entry;
  } lane_result_t;

  // Item travelling from MATCH to DECIDE. Rebuild writes carry their entry in
  // the request fields: tag and set in line, presence in l2_tag, state in
  // opcode and way in core.
  typedef struct packed {
    logic                   valid;
    logic [1:0]             kind;
    request_t               request;
    logic [ENTRY_WIDTH-1:0] entry;
    logic                   hold_hit;
    logic [ENTRY_WIDTH-1:0] hold_entry;
    logic                   park;
  } stage_t;

  // Probe without its reserved bits
  typedef struct packed {
    logic [LINE_WIDTH-1:0]  line;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [3:0]             kind;
    logic [CORES-1:0]       mask;
  } probe_t;

  // Grant without its reserved bits, with the busy-line entry it ends
  typedef struct packed {
    logic [ENTRY_WIDTH-1:0] entry;
    logic [LINE_WIDTH-1:0]  line;
    logic [15:0]            l2_tag;
    logic                   source;
    logic [2:0]             core;
    logic [1:0]             kind;
  } grant_t;

  // Update broadcast from DECIDE to the lanes
  typedef struct packed {
    logic                 valid;
    logic [SET_WIDTH-1:0] set;
    logic [2:0]           way;
    dir_entry_t           entry;
  } update_t;

endpackage
