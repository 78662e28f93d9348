// ----------------------------------------------------------------------------
// dir_model_pkg.sv  Reference model of the directory slice
// ----------------------------------------------------------------------------

package dir_model_pkg;

  import dir_tb_pkg::*;

  typedef struct {
    int probe_kind;
    int probe_mask;
    int grant_kind;
    int grant_source;
    bit miss;
  } outcome_t;

  typedef struct {
    int core;
    int tag;
    int state;
  } report_t;

  class dir_model;

    // Entries by line address; a line with no key has no entry
    int state[int];
    int presence[int];

    // Ways, known while a set has been filled in order from empty
    int way_line[SETS][WAYS];
    bit set_known[SETS];
    int set_count[SETS];

    // Victim accounting between quiescent points of a set
    int window_initial[SETS];
    int window_misses[SETS];
    int window_evicts[SETS];
    int window_victims[SETS];

    // Registers
    int request_count;
    int protocol_error_count;
    int last_protocol_error;
    int recovery_count;

    function new();
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the clk_mem domain
    // ------------------------------------------------------------------------

    function void reset();
      state.delete();
      presence.delete();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          way_line[s][w] = -1;
        end
        set_known[s]      = 1;
        set_count[s]      = 0;
        window_initial[s] = 0;
        window_misses[s]  = 0;
        window_evicts[s]  = 0;
        window_victims[s] = 0;
      end
      request_count        = 0;
      protocol_error_count = 0;
      last_protocol_error  = 0;
      recovery_count       = 0;
    endfunction

    function int entry_state(int line);
      return state.exists(line) ? state[line] : STATE_INVALID;
    endfunction

    function int entry_presence(int line);
      return presence.exists(line) ? presence[line] : 0;
    endfunction

    function int way_of(int line);
      int set;
      set = set_of(line);
      if (!set_known[set]) begin
        return -1;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (way_line[set][w] == line) begin
          return w;
        end
      end
      return -1;
    endfunction

    // A reply error (code 0 for none) and a reserved opcode in one cycle count as two, and the log keeps the opcode
    function void log_protocol_errors(int reply_code, bit opcode);
      int events;
      events = (reply_code != 0 ? 1 : 0) + (opcode ? 1 : 0);
      protocol_error_count += events;
      if (protocol_error_count > 'hFFFF) begin
        protocol_error_count = 'hFFFF;
      end
      if (opcode) begin
        last_protocol_error = PERR_OPCODE;
      end else if (reply_code != 0) begin
        last_protocol_error = reply_code;
      end
    endfunction

    function void log_protocol_error(int code);
      if (code == PERR_OPCODE) begin
        log_protocol_errors(0, 1);
      end else begin
        log_protocol_errors(code, 0);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Outcome table
    // ------------------------------------------------------------------------

    function outcome_t outcome(int op, int core, int line);
      outcome_t result;
      int       entry;
      int       mask;
      int       bit_c;
      entry  = entry_state(line);
      mask   = entry_presence(line);
      bit_c  = 1 << core;
      result = '{probe_kind: PROBE_NONE, probe_mask: 0, grant_kind: GRANT_ERROR, grant_source: 0, miss: 0};

      case (op)
        OP_READ_SHARED: begin
          if (entry == STATE_INVALID) begin
            result.grant_kind = GRANT_EXCLUSIVE;
            result.miss       = 1;
          end else if (entry == STATE_SHARED) begin
            result.grant_kind   = GRANT_SHARED;
            result.grant_source = (mask & bit_c) != 0;
          end else if (mask == bit_c) begin
            result.grant_kind   = GRANT_EXCLUSIVE;
            result.grant_source = 1;
          end else begin
            result.probe_kind = PROBE_DOWNGRADE;
            result.probe_mask = mask;
            result.grant_kind = GRANT_SHARED;
          end
        end

        OP_READ_UNIQUE: begin
          result.grant_kind = GRANT_EXCLUSIVE;
          if (entry == STATE_INVALID) begin
            result.miss = 1;
          end else if ((mask & bit_c) != 0) begin
            result.grant_source = 1;
            if (mask != bit_c) begin
              result.probe_kind = PROBE_INVALIDATE;
              result.probe_mask = mask & ~bit_c;
            end
          end else begin
            result.probe_kind = PROBE_INVALIDATE;
            result.probe_mask = mask;
          end
        end

        OP_EVICT: begin
          result.grant_kind = GRANT_EVICT_DONE;
        end

        default: begin
          result.grant_kind = GRANT_ERROR;
        end
      endcase
      return result;
    endfunction

    // Entry afterwards, and the way that a miss takes
    function void apply(int op, int core, int line);
      int entry;
      int mask;
      int bit_c;
      int set;
      entry = entry_state(line);
      mask  = entry_presence(line);
      bit_c = 1 << core;
      set   = set_of(line);

      case (op)
        OP_READ_SHARED: begin
          if (entry == STATE_INVALID) begin
            insert(line, STATE_EXCLUSIVE, bit_c);
          end else if (entry == STATE_SHARED) begin
            presence[line] = mask | bit_c;
          end else if (mask != bit_c) begin
            state[line]    = STATE_SHARED;
            presence[line] = mask | bit_c;
          end
        end

        OP_READ_UNIQUE: begin
          if (entry == STATE_INVALID) begin
            insert(line, STATE_EXCLUSIVE, bit_c);
          end else begin
            state[line]    = STATE_EXCLUSIVE;
            presence[line] = bit_c;
          end
        end

        OP_EVICT: begin
          if (entry != STATE_INVALID && (mask & bit_c) != 0) begin
            if (mask == bit_c) begin
              remove(line);
              window_evicts[set]++;
            end else begin
              state[line]    = STATE_SHARED;
              presence[line] = mask & ~bit_c;
            end
          end
        end

        default: begin
        end
      endcase
    endfunction

    // A miss takes the lowest invalid way; a full set waits for its victim
    function void insert(int line, int entry, int mask);
      int set;
      int free_way;
      set            = set_of(line);
      state[line]    = entry;
      presence[line] = mask;
      set_count[set]++;
      window_misses[set]++;
      free_way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (way_line[set][w] == -1) begin
          free_way = w;
        end
      end
      if (free_way >= 0) begin
        way_line[set][free_way] = line;
      end else begin
        set_known[set] = 0;
      end
    endfunction

    function void remove(int line);
      int set;
      set = set_of(line);
      state.delete(line);
      presence.delete(line);
      set_count[set]--;
      for (int w = 0; w < WAYS; w++) begin
        if (way_line[set][w] == line) begin
          way_line[set][w] = -1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Victims
    // ------------------------------------------------------------------------

    // Returns an empty string when the back-invalidation matches the entry
    function string victim_error(int line, int mask);
      if (entry_state(line) == STATE_INVALID) begin
        return $sformatf("victim line %06h has no entry", line);
      end
      if (entry_presence(line) != mask) begin
        return $sformatf("victim line %06h: mask %02h, presence %02h", line, mask, entry_presence(line));
      end
      return "";
    endfunction

    function void evict_victim(int line);
      int set;
      set = set_of(line);
      remove(line);
      window_victims[set]++;
      set_known[set] = 0;
    endfunction

    // Between two quiescent points, the victims must fit some order of the misses and evicts
    function string window_close(int set);
      int initial_count;
      int most;
      int least;
      string message;
      initial_count = window_initial[set];
      most  = initial_count + window_misses[set] - WAYS;
      least = initial_count + window_misses[set] - window_evicts[set] - WAYS;
      if (most < 0) begin
        most = 0;
      end
      if (least < 0) begin
        least = 0;
      end
      message = "";
      if (window_victims[set] > most || window_victims[set] < least) begin
        message = $sformatf("set %02h: %0d victims, expected %0d to %0d (start %0d entries, %0d misses, %0d evicts)",
                            set, window_victims[set], least, most, initial_count, window_misses[set],
                            window_evicts[set]);
      end
      if (set_count[set] > WAYS || set_count[set] < 0) begin
        message = $sformatf("set %02h holds %0d entries", set, set_count[set]);
      end
      window_initial[set] = set_count[set];
      window_misses[set]  = 0;
      window_evicts[set]  = 0;
      window_victims[set] = 0;
      return message;
    endfunction

    // ------------------------------------------------------------------------
    // Set recovery
    // ------------------------------------------------------------------------

    // Reports in arrival order; returns the protocol error flags
    function void rebuild(int set, report_t reports[$], output bit too_many, output bit conflict);
      int kept_tags[$];
      int kept_shared[$];
      int kept_exclusive[$];
      int lines[$];
      int index;
      too_many = 0;
      conflict = 0;

      foreach (state[line]) begin
        if (set_of(line) == set) begin
          lines.push_back(line);
        end
      end
      foreach (lines[i]) begin
        state.delete(lines[i]);
        presence.delete(lines[i]);
      end

      foreach (reports[i]) begin
        if (reports[i].state == STATE_SHARED || reports[i].state == STATE_EXCLUSIVE) begin
          index = -1;
          foreach (kept_tags[k]) begin
            if (kept_tags[k] == reports[i].tag) begin
              index = k;
            end
          end
          if (index < 0) begin
            if (kept_tags.size() < WAYS) begin
              kept_tags.push_back(reports[i].tag);
              kept_shared.push_back(0);
              kept_exclusive.push_back(0);
              index = kept_tags.size() - 1;
            end else begin
              too_many = 1;
            end
          end
          if (index >= 0) begin
            if (reports[i].state == STATE_EXCLUSIVE) begin
              kept_exclusive[index] |= 1 << reports[i].core;
            end else begin
              kept_shared[index] |= 1 << reports[i].core;
            end
          end
        end
      end

      foreach (kept_tags[k]) begin
        int line;
        line = make_line(kept_tags[k], set);
        if (kept_shared[k] == 0 && popcount8(kept_exclusive[k]) == 1) begin
          state[line]    = STATE_EXCLUSIVE;
          presence[line] = kept_exclusive[k];
        end else begin
          if (kept_exclusive[k] != 0) begin
            conflict = 1;
          end
          state[line]    = STATE_SHARED;
          presence[line] = kept_shared[k] | kept_exclusive[k];
        end
      end

      for (int w = 0; w < WAYS; w++) begin
        way_line[set][w] = -1;
      end
      set_known[set]      = 0;
      set_count[set]      = kept_tags.size();
      window_initial[set] = set_count[set];
      window_misses[set]  = 0;
      window_evicts[set]  = 0;
      window_victims[set] = 0;
    endfunction

  endclass

endpackage
