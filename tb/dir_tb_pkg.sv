// ----------------------------------------------------------------------------
// dir_tb_pkg.sv  Message formats and constants of the testbench
// ----------------------------------------------------------------------------

package dir_tb_pkg;

  // Sizes, with the busy-line table of Rev A
  localparam int CORES       = 8;
  localparam int SETS        = 256;
  localparam int WAYS        = 8;
  localparam int BLT_ENTRIES = 24;

  // Once a grant has waited 128 cycles for a place, grants decided after it
  // wait in its stead, and it leaves within a few cycles
  localparam int GRANT_WAIT_LIMIT = 128 + 16;

  // Request opcodes
  localparam int OP_READ_SHARED = 0;
  localparam int OP_READ_UNIQUE = 1;
  localparam int OP_EVICT       = 2;
  localparam int OP_RESERVED    = 3;

  // Grant kinds
  localparam int GRANT_SHARED     = 0;
  localparam int GRANT_EXCLUSIVE  = 1;
  localparam int GRANT_EVICT_DONE = 2;
  localparam int GRANT_ERROR      = 3;

  // Probe kinds
  localparam int PROBE_INVALIDATE      = 0;
  localparam int PROBE_DOWNGRADE       = 1;
  localparam int PROBE_BACK_INVALIDATE = 2;
  localparam int PROBE_RECOVER         = 3;
  localparam int PROBE_NONE            = -1;

  // Reply kinds
  localparam int REPLY_ACK    = 0;
  localparam int REPLY_REPORT = 1;

  // Entry and core line states
  localparam int STATE_INVALID   = 0;
  localparam int STATE_SHARED    = 1;
  localparam int STATE_EXCLUSIVE = 2;

  // Register addresses
  localparam int REG_ID                   = 'h00;
  localparam int REG_CONTROL              = 'h01;
  localparam int REG_STATUS               = 'h02;
  localparam int REG_CORRECTED_COUNT      = 'h03;
  localparam int REG_UNCORRECTABLE_COUNT  = 'h04;
  localparam int REG_RECOVERY_COUNT       = 'h05;
  localparam int REG_PROTOCOL_ERROR_COUNT = 'h06;
  localparam int REG_LAST_CORRECTED       = 'h07;
  localparam int REG_LAST_UNCORRECTABLE   = 'h08;
  localparam int REG_LAST_PROTOCOL_ERROR  = 'h09;
  localparam int REG_INJECT_TARGET        = 'h0A;
  localparam int REG_INJECT_MASK          = 'h0B;
  localparam int REG_REQUEST_COUNT        = 'h0C;

  localparam logic [31:0] ID_VALUE = 32'h4449_5231;

  // Protocol error codes
  localparam int PERR_IDLE_ACK      = 1;
  localparam int PERR_STRAY_REPORT  = 2;
  localparam int PERR_TOO_MANY_TAGS = 3;
  localparam int PERR_OPCODE        = 4;
  localparam int PERR_CONFLICT      = 5;
  localparam int PERR_REPLY_KIND    = 6;

  // Initialization walk after rst_mem_n
  localparam int INIT_CYCLES = 256;

  // Ring packet
  localparam int MAX_PACKET = 64;

  typedef struct {
    logic [7:0] bytes[MAX_PACKET];
    int         length;
    longint     start;
    bit         may_drop;
  } packet_t;

  // Line address
  function automatic int make_line(int tag, int set);
    return ((tag & 'hFFFF) << 8) | (set & 'hFF);
  endfunction

  function automatic int set_of(int line);
    return line & 'hFF;
  endfunction

  function automatic int tag_of(int line);
    return (line >> 8) & 'hFFFF;
  endfunction

  // Request
  function automatic logic [63:0] request_word(int op, int core, int l2_tag, int line);
    logic [63:0] word;
    word        = '0;
    word[1:0]   = 2'(op);
    word[4:2]   = 3'(core);
    word[23:8]  = 16'(l2_tag);
    word[47:24] = 24'(line);
    return word;
  endfunction

  // Reply
  function automatic logic [31:0] reply_word(int core, int kind, int entry, int tag, int state, bit last);
    logic [31:0] word;
    word        = '0;
    word[2:0]   = 3'(core);
    word[4:3]   = 2'(kind);
    word[10:5]  = 6'(entry);
    word[26:11] = 16'(tag);
    word[28:27] = 2'(state);
    word[29]    = last;
    return word;
  endfunction

  // Names for messages
  function automatic string op_name(int op);
    case (op)
      OP_READ_SHARED: return "READ_SHARED";
      OP_READ_UNIQUE: return "READ_UNIQUE";
      OP_EVICT:       return "EVICT";
      default:        return "RESERVED";
    endcase
  endfunction

  function automatic string grant_name(int kind);
    case (kind)
      GRANT_SHARED:     return "SHARED";
      GRANT_EXCLUSIVE:  return "EXCLUSIVE";
      GRANT_EVICT_DONE: return "EVICT_DONE";
      default:          return "ERROR";
    endcase
  endfunction

  function automatic string probe_name(int kind);
    case (kind)
      PROBE_INVALIDATE:      return "INVALIDATE";
      PROBE_DOWNGRADE:       return "DOWNGRADE";
      PROBE_BACK_INVALIDATE: return "BACK_INVALIDATE";
      PROBE_RECOVER:         return "RECOVER";
      PROBE_NONE:            return "none";
      default:               return $sformatf("reserved(%0d)", kind);
    endcase
  endfunction

  function automatic int popcount8(int mask);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += (mask >> i) & 1;
    end
    return count;
  endfunction

  function automatic int lowest_bit(int mask);
    for (int i = 0; i < 8; i++) begin
      if (((mask >> i) & 1) != 0) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Random numbers independent of the simulator's seed
  class xorshift;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    // True with the given chance in percent
    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

endpackage
