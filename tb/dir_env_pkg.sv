// ----------------------------------------------------------------------------
// dir_env_pkg.sv  Core models, link drivers and scoreboard
// ----------------------------------------------------------------------------

package dir_env_pkg;

  import dir_tb_pkg::*;
  import dir_model_pkg::*;

  // Outputs of the slice, sampled after a clk_mem edge
  typedef struct {
    bit          l2_req_ready;
    bit          l2_grant_valid;
    logic [47:0] l2_grant_data;
    bit          net_probe_valid;
    logic [47:0] net_probe_data;
    bit          net_reply_ready;
  } port_out_t;

  // Inputs of the slice, driven after a clk_mem edge
  typedef struct {
    bit          l2_req_valid;
    logic [63:0] l2_req_data;
    bit          l2_grant_ready;
    bit          net_probe_ready;
    bit          net_reply_valid;
    logic [31:0] net_reply_data;
  } port_in_t;

  typedef struct {
    int          op;
    int          core;
    int          tag;
    int          line;
    int          gap;
    logic [63:0] reserved;
  } l2_item_t;

  typedef struct {
    int     kind;
    int     entry;
    int     line;
    longint ready;
  } core_probe_t;

  typedef struct {
    int     op;
    int     core;
    int     line;
    int     tag;
    longint accept_cycle;
    int     phase;
    int     expect_kind;
    int     expect_source;
    int     entry;
    bit     clean;
    longint first_output;
    int     window_code;
    int     window_entry;
    int     window_core;
  } request_t;

  // Ready drive modes
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  localparam int MAX_ERRORS   = 10;
  localparam int STALL_LIMIT  = 20000;

  class dir_env;

    dir_model model;
    xorshift  rng;

    longint cycle;
    int     errors;

    // Link state
    port_out_t previous;
    port_in_t  driven;
    bit        in_reset;
    bit        init_wait;
    int        init_cycles;
    longint    init_done_cycle;
    bit        first_request_after_reset;
    longint    grant_since;
    longint    probe_since;
    longint    progress_cycle;

    // L2 bank
    l2_item_t  l2_queue[$];
    bit        l2_presenting;
    int        next_l2_tag;
    int        l2_gap_rate;

    // Network
    logic [31:0] reply_queue[$];
    int          grant_ready_mode;
    int          probe_ready_mode;
    int          ready_chance;
    longint      grant_ready_low_cycle;
    longint      probe_ready_low_cycle;

    // Cores: line states keyed by core and line
    int          core_line[int];
    core_probe_t core_probes[CORES][$];
    bit          core_hold[CORES];
    int          core_release[CORES];
    int          core_delay_min[CORES];
    int          core_delay_max[CORES];
    int          core_outstanding[CORES];
    int          core_pending[int];
    report_t     core_extra_reports[CORES][$];

    // Random traffic
    bit          traffic_on;
    int          traffic_rate;
    int          traffic_sets[$];
    int          traffic_tags;
    int          traffic_evict;
    int          traffic_unique;
    int          traffic_stray_evict;
    bit          junk_reserved;
    int          core_limit;

    // Scoreboard
    request_t    requests[int];
    int          line_queue[int][$];
    longint      line_free[int];
    int          victim_entry_of[int];
    int          set_inflight[SETS];
    bit          entry_active[64];
    int          entry_remaining[64];
    int          entry_kind[64];
    int          entry_line[64];
    int          entry_tag[64];
    longint      entry_last_ack[64];
    longint      grant_last_transfer;
    longint      probe_last_transfer;
    longint      reply_last_transfer;
    bit          tainted[int];

    // Set recovery
    bit          recovery_active;
    int          recovery_set;
    int          recovery_entry;
    int          recovery_last_mask;
    report_t     recovery_reports[$];
    longint      recover_probe_cycle;
    longint      rebuild_cycle;
    int          recover_probes;
    int          recover_sets[$];

    // Expected last protocol error: code, entry and core, or -1 where free. A reply error logged while a reserved
    // opcode waited for its grant may also be the last one, since the ports do not show when the opcode was decided.
    int          last_error_code;
    int          last_error_entry;
    int          last_error_core;
    int          other_error_code;
    int          other_error_entry;
    int          other_error_core;

    // Statistics
    longint      accepted_total;
    longint      grants_total;
    longint      probes_total;
    longint      replies_total;
    longint      victims_total;
    longint      probe_kind_count[4];
    int          latency_max;
    longint      latency_count;
    longint      request_first_output[int];
    longint      accept_of[int];
    int          accept_line_of[int];
    longint      grant_cycle_of[int];
    longint      grant_valid_of[int];
    int          grant_kind_of[int];
    longint      transaction_ends[SETS];
    longint      victim_cycle_of[int];
    bit          log_accepts;
    bit          measure_latency;
    longint      accept_log[$];
    longint      first_accept_cycle;
    longint      ready_rise_cycle;

    function new(longint unsigned seed);
      model = new();
      rng   = new(seed);
      cycle = 0;
      errors = 0;
      l2_gap_rate = 0;
      grant_ready_mode = READY_HIGH;
      probe_ready_mode = READY_HIGH;
      ready_chance = 50;
      next_l2_tag = 1;
      traffic_on = 0;
      traffic_rate = 50;
      traffic_tags = 8;
      traffic_evict = 25;
      traffic_unique = 35;
      traffic_stray_evict = 3;
      core_limit = 4;
      first_request_after_reset = 0;
      log_accepts = 0;
      measure_latency = 0;
      junk_reserved = 0;
      for (int c = 0; c < CORES; c++) begin
        core_delay_min[c] = 1;
        core_delay_max[c] = 6;
        core_hold[c]      = 0;
        core_release[c]   = 0;
      end
      accepted_total = 0;
      grants_total   = 0;
      probes_total   = 0;
      replies_total  = 0;
      victims_total  = 0;
      latency_max    = 0;
      latency_count  = 0;
      recover_probes = 0;
      rebuild_cycle  = -1;
      recover_probe_cycle = -1;
      for (int k = 0; k < 4; k++) begin
        probe_kind_count[k] = 0;
      end
      previous = '{default: 0};
      driven   = '{default: 0};
      clear();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0t (clk_mem cycle %0d): %s", $time, cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0t] %s", $time, message);
    endfunction

    // ------------------------------------------------------------------------
    // State cleared by rst_mem_n, which also resets the cores, the L2 and the network
    // ------------------------------------------------------------------------

    function void clear();
      model.reset();
      l2_queue.delete();
      l2_presenting = 0;
      reply_queue.delete();
      core_line.delete();
      core_pending.delete();
      for (int c = 0; c < CORES; c++) begin
        core_probes[c].delete();
        core_outstanding[c] = 0;
        core_extra_reports[c].delete();
        core_release[c] = 0;
      end
      requests.delete();
      line_queue.delete();
      line_free.delete();
      victim_entry_of.delete();
      tainted.delete();
      request_first_output.delete();
      grant_cycle_of.delete();
      grant_valid_of.delete();
      grant_kind_of.delete();
      victim_cycle_of.delete();
      first_accept_cycle = -1;
      ready_rise_cycle   = -1;
      for (int s = 0; s < SETS; s++) begin
        set_inflight[s]     = 0;
        transaction_ends[s] = 0;
      end
      for (int e = 0; e < 64; e++) begin
        entry_active[e]    = 0;
        entry_remaining[e] = 0;
        entry_kind[e]      = 0;
        entry_line[e]      = 0;
        entry_tag[e]       = 0;
        entry_last_ack[e]  = -1;
      end
      recovery_active      = 0;
      recovery_reports.delete();
      recovery_last_mask   = 0;
      grant_last_transfer  = -1;
      probe_last_transfer  = -1;
      grant_ready_low_cycle = -1;
      probe_ready_low_cycle = -1;
      last_error_code   = 0;
      last_error_entry  = 0;
      last_error_core   = 0;
      other_error_code  = 0;
      other_error_entry = 0;
      other_error_core  = 0;
      reply_last_transfer = -1;
      progress_cycle    = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Requests from the cores through the L2 bank
    // ------------------------------------------------------------------------

    function int allocate_tag();
      int tag;
      tag = next_l2_tag;
      while (requests.exists(tag) || tag_queued(tag)) begin
        tag = (tag + 1) & 'hFFFF;
      end
      next_l2_tag = (tag + 1) & 'hFFFF;
      return tag;
    endfunction

    function bit tag_queued(int tag);
      foreach (l2_queue[i]) begin
        if (l2_queue[i].tag == tag) begin
          return 1;
        end
      end
      return 0;
    endfunction

    static function int key(int core, int line);
      return (core << 24) | (line & 'hFFFFFF);
    endfunction

    // A core drops its copy before it sends EVICT
    function int push_request(int op, int core, int line, int gap = 0);
      l2_item_t item;
      item.op   = op;
      item.core = core;
      item.line = line;
      item.tag  = allocate_tag();
      item.gap  = gap;
      item.reserved = junk_reserved ? {rng.next(), rng.next()} & 64'hFFFF_0000_0000_00E0 : '0;
      if (op == OP_EVICT && core_line.exists(key(core, line))) begin
        core_line.delete(key(core, line));
      end
      core_outstanding[core]++;
      if (core_pending.exists(key(core, line))) begin
        core_pending[key(core, line)]++;
      end else begin
        core_pending[key(core, line)] = 1;
      end
      l2_queue.push_back(item);
      return item.tag;
    endfunction

    function int core_state(int core, int line);
      return core_line.exists(key(core, line)) ? core_line[key(core, line)] : STATE_INVALID;
    endfunction

    function void set_core_state(int core, int line, int state);
      if (state == STATE_INVALID) begin
        core_line.delete(key(core, line));
      end else begin
        core_line[key(core, line)] = state;
      end
    endfunction

    function void generate_traffic();
      int core;
      int set;
      int line;
      int op;
      int held;
      if (!traffic_on || l2_queue.size() >= 2 || traffic_sets.size() == 0) begin
        return;
      end
      if (!rng.chance(traffic_rate)) begin
        return;
      end
      core = rng.range(0, CORES - 1);
      if (core_outstanding[core] >= core_limit) begin
        return;
      end
      set  = traffic_sets[rng.range(0, traffic_sets.size() - 1)];
      line = make_line(rng.range(1, traffic_tags), set);
      if (core_pending.exists(key(core, line))) begin
        return;
      end
      held = core_state(core, line);
      if (held != STATE_INVALID) begin
        if (rng.chance(traffic_evict)) begin
          op = OP_EVICT;
        end else if (held == STATE_SHARED && rng.chance(50)) begin
          op = OP_READ_UNIQUE;
        end else begin
          op = OP_READ_SHARED;
        end
      end else if (rng.chance(traffic_stray_evict)) begin
        op = OP_EVICT;
      end else if (rng.chance(traffic_unique)) begin
        op = OP_READ_UNIQUE;
      end else begin
        op = OP_READ_SHARED;
      end
      void'(push_request(op, core, line, rng.chance(l2_gap_rate) ? rng.range(1, 3) : 0));
    endfunction

    // ------------------------------------------------------------------------
    // Core probe handling
    // ------------------------------------------------------------------------

    function void deliver(int mask, int kind, int entry, int line);
      core_probe_t probe;
      for (int c = 0; c < CORES; c++) begin
        if (((mask >> c) & 1) != 0) begin
          probe.kind  = kind;
          probe.entry = entry;
          probe.line  = line;
          probe.ready = cycle + rng.range(core_delay_min[c], core_delay_max[c]);
          core_probes[c].push_back(probe);
        end
      end
    endfunction

    function void release_core(int core);
      core_release[core]++;
    endfunction

    function void step_cores();
      core_probe_t probe;
      bit          forced;
      for (int c = 0; c < CORES; c++) begin
        while (core_probes[c].size() > 0) begin
          probe  = core_probes[c][0];
          forced = core_release[c] > 0;
          if (!forced && (core_hold[c] || probe.ready > cycle)) begin
            break;
          end
          if (forced) begin
            core_release[c]--;
          end
          answer(c, probe);
          void'(core_probes[c].pop_front());
        end
      end
    endfunction

    // Reserved bits may carry anything and must be ignored
    function void send_reply(logic [31:0] word);
      if (junk_reserved) begin
        word[31:30] = 2'(rng.next());
      end
      reply_queue.push_back(word);
    endfunction

    function void answer(int core, core_probe_t probe);
      int held_lines[$];
      int held_states[$];
      int set;
      case (probe.kind)
        PROBE_INVALIDATE, PROBE_BACK_INVALIDATE: begin
          set_core_state(core, probe.line, STATE_INVALID);
          send_reply(reply_word(core, REPLY_ACK, probe.entry, 0, 0, 0));
        end

        PROBE_DOWNGRADE: begin
          if (core_state(core, probe.line) == STATE_EXCLUSIVE) begin
            set_core_state(core, probe.line, STATE_SHARED);
          end
          send_reply(reply_word(core, REPLY_ACK, probe.entry, 0, 0, 0));
        end

        PROBE_RECOVER: begin
          set = probe.line & 'hFF;
          foreach (core_line[k]) begin
            if ((k >> 24) == core && set_of(k & 'hFFFFFF) == set) begin
              held_lines.push_back(tag_of(k & 'hFFFFFF));
              held_states.push_back(core_line[k]);
            end
          end
          foreach (core_extra_reports[core][i]) begin
            held_lines.push_back(core_extra_reports[core][i].tag);
            held_states.push_back(core_extra_reports[core][i].state);
          end
          core_extra_reports[core].delete();
          if (held_lines.size() == 0) begin
            send_reply(reply_word(core, REPLY_REPORT, probe.entry, 0, STATE_INVALID, 1));
          end
          foreach (held_lines[i]) begin
            send_reply(reply_word(core, REPLY_REPORT, probe.entry, held_lines[i], held_states[i],
                                             i == held_lines.size() - 1));
          end
        end

        default: begin
          fail($sformatf("core %0d got a probe of reserved kind %0d", core, probe.kind));
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard: request accepted on the L2 link
    // ------------------------------------------------------------------------

    function void on_accept(logic [63:0] word);
      l2_item_t item;
      request_t request;
      int       set;
      item = l2_queue[0];
      if (word != (request_word(item.op, item.core, item.tag, item.line) | item.reserved)) begin
        fail("testbench: accepted word differs from the presented request");
      end
      set = set_of(item.line);
      request.op            = item.op;
      request.core          = item.core;
      request.line          = item.line;
      request.tag           = item.tag;
      request.accept_cycle  = cycle;
      request.phase         = 0;
      request.expect_kind   = 0;
      request.expect_source = 0;
      request.entry         = -1;
      request.first_output  = -1;
      request.window_code   = 0;
      request.window_entry  = 0;
      request.window_core   = 0;
      request.clean         = set_inflight[set] == 0 && !(recovery_active && recovery_set == set);
      requests[item.tag] = request;
      line_queue[item.line].push_back(item.tag);
      set_inflight[set]++;
      model.request_count++;
      accepted_total++;
      accept_of[item.tag]      = cycle;
      accept_line_of[item.tag] = item.line;
      if (log_accepts) begin
        accept_log.push_back(cycle);
      end
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      void'(l2_queue.pop_front());
      l2_presenting = 0;
    endfunction

    // Checks common to the first output of a request, and its latency where nothing contended
    function void first_output(ref request_t request, input string what, input bit on_probe_link);
      int     set;
      int     latency;
      longint since;
      bit     contended;
      set = set_of(request.line);
      if (line_queue[request.line].size() == 0 || line_queue[request.line][0] != request.tag) begin
        fail($sformatf("%s for core %0d l2_tag %04h line %06h ahead of the older request l2_tag %04h to that line",
                       what, request.core, request.tag, request.line, line_queue[request.line][0]));
      end
      if (recovery_active && recovery_set == set) begin
        fail($sformatf("%s for line %06h while its set is under recovery", what, request.line));
      end
      if (victim_entry_of.exists(request.line)) begin
        fail($sformatf("%s for line %06h before the acknowledges of its back-invalidation", what, request.line));
      end
      if (line_free.exists(request.line) && cycle <= line_free[request.line]) begin
        fail($sformatf("%s for line %06h in the cycle in which the line was released", what, request.line));
      end
      request.first_output = cycle;
      request_first_output[request.tag] = cycle;

      // Contention: a ready held low, or the link still busy with older outputs when this one was due
      if (on_probe_link) begin
        since     = probe_since;
        contended = probe_ready_low_cycle >= request.accept_cycle || probe_last_transfer >= request.accept_cycle + 6;
      end else begin
        since     = grant_since;
        contended = grant_ready_low_cycle >= request.accept_cycle || grant_last_transfer >= request.accept_cycle + 6;
      end
      latency = int'(since - request.accept_cycle + 1);
      if (measure_latency && request.clean && !contended) begin
        if (latency > 6 && latency > latency_max) begin
          note($sformatf("uncontended %s core %0d line %06h l2_tag %04h: accepted at cycle %0d, %s valid from cycle %0d",
                         op_name(request.op), request.core, request.line, request.tag, request.accept_cycle,
                         what, since));
        end
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard: grant transferred on the L2 link
    // ------------------------------------------------------------------------

    function void on_grant(logic [47:0] word);
      int       kind;
      int       core;
      int       source;
      int       tag;
      int       line;
      outcome_t expected;
      request_t request;
      kind   = word[1:0];
      core   = word[4:2];
      source = word[5];
      tag    = word[23:8];
      line   = word[47:24];
      grants_total++;
      if (word[7:6] != 0) begin
        fail($sformatf("grant %012h has reserved bits set", word));
      end
      if (!requests.exists(tag)) begin
        fail($sformatf("grant %s to core %0d for l2_tag %04h line %06h, and no request with that l2_tag waits",
                       grant_name(kind), core, tag, line));
        return;
      end
      request = requests[tag];
      if (core != request.core || line != request.line) begin
        fail($sformatf("grant for l2_tag %04h names core %0d line %06h, request was core %0d line %06h",
                       tag, core, line, request.core, request.line));
      end

      if (request.phase == 0) begin
        expected = model.outcome(request.op, request.core, request.line);
        first_output(request, "grant", 0);
        if (expected.probe_kind != PROBE_NONE) begin
          fail($sformatf("%s core %0d line %06h l2_tag %04h: grant %s,%0d with no probe; expected %s to %02h first (entry %s %02h)",
                         op_name(request.op), request.core, request.line, tag, grant_name(kind), source,
                         probe_name(expected.probe_kind), expected.probe_mask,
                         state_name(model.entry_state(request.line)), model.entry_presence(request.line)));
        end
        request.expect_kind   = expected.grant_kind;
        request.expect_source = expected.grant_source;
        model.apply(request.op, request.core, request.line);
      end else begin
        if (entry_remaining[request.entry] != 0) begin
          fail($sformatf("grant for l2_tag %04h line %06h before every acknowledge (waiting for cores %02h)",
                         tag, line, entry_remaining[request.entry]));
        end else if (cycle <= entry_last_ack[request.entry]) begin
          fail($sformatf("grant for l2_tag %04h line %06h in the cycle of its last acknowledge", tag, line));
        end
        entry_active[request.entry] = 0;
      end

      if (kind != request.expect_kind || source != request.expect_source) begin
        fail($sformatf("%s core %0d line %06h l2_tag %04h: grant %s,%0d, expected %s,%0d",
                       op_name(request.op), request.core, request.line, tag, grant_name(kind), source,
                       grant_name(request.expect_kind), request.expect_source));
      end
      if (request.op == OP_RESERVED) begin
        model.log_protocol_error(PERR_OPCODE);
        last_error_code   = PERR_OPCODE;
        last_error_entry  = -1;
        last_error_core   = -1;
        other_error_code  = request.window_code;
        other_error_entry = request.window_entry;
        other_error_core  = request.window_core;
      end

      if (line_queue[line].size() > 0 && line_queue[line][0] == tag) begin
        void'(line_queue[line].pop_front());
      end else begin
        int position;
        position = -1;
        foreach (line_queue[line][i]) begin
          if (line_queue[line][i] == tag && position < 0) begin
            position = i;
          end
        end
        if (position >= 0) begin
          line_queue[line].delete(position);
        end
      end
      if (line_queue[line].size() == 0) begin
        line_queue.delete(line);
      end
      line_free[line] = cycle;
      requests.delete(tag);
      set_inflight[set_of(line)]--;
      transaction_ends[set_of(line)]++;
      grant_cycle_of[tag] = cycle;
      grant_valid_of[tag] = grant_since;
      grant_kind_of[tag]  = kind;

      // The core takes the grant at the transfer, before any later probe
      core_outstanding[request.core]--;
      if (core_pending.exists(key(request.core, line))) begin
        core_pending[key(request.core, line)]--;
        if (core_pending[key(request.core, line)] == 0) begin
          core_pending.delete(key(request.core, line));
        end
      end
      if (kind == GRANT_SHARED) begin
        set_core_state(request.core, line, STATE_SHARED);
      end else if (kind == GRANT_EXCLUSIVE) begin
        set_core_state(request.core, line, STATE_EXCLUSIVE);
      end else if (kind == GRANT_EVICT_DONE) begin
        // An EVICT sent before the grant of an older read of the core leaves the core without the line
        set_core_state(request.core, line, STATE_INVALID);
      end
      check_coherence(line);
    endfunction

    static function string state_name(int state);
      case (state)
        STATE_SHARED:    return "shared";
        STATE_EXCLUSIVE: return "exclusive";
        default:         return "invalid";
      endcase
    endfunction

    // Single writer, and every copy that a core holds is listed by the directory
    function void check_coherence(int line);
      int holders;
      int owners;
      holders = 0;
      owners  = 0;
      for (int c = 0; c < CORES; c++) begin
        if (core_state(c, line) != STATE_INVALID) begin
          holders |= 1 << c;
        end
        if (core_state(c, line) == STATE_EXCLUSIVE) begin
          owners |= 1 << c;
        end
      end
      if (owners != 0 && (popcount8(owners) > 1 || holders != owners)) begin
        fail($sformatf("line %06h: cores %02h hold it, cores %02h exclusive", line, holders, owners));
      end
      if (tainted.exists(line)) begin
        return;
      end
      if ((holders & ~model.entry_presence(line)) != 0) begin
        fail($sformatf("line %06h: cores %02h hold it, the directory lists %02h", line, holders,
                       model.entry_presence(line)));
      end
      if (owners != 0 && model.entry_state(line) != STATE_EXCLUSIVE) begin
        fail($sformatf("line %06h: core %0d holds it exclusive, the entry is %s", line, lowest_bit(owners),
                       state_name(model.entry_state(line))));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard: probe transferred on the network link
    // ------------------------------------------------------------------------

    function void on_probe(logic [47:0] word);
      int       mask;
      int       kind;
      int       entry;
      int       line;
      int       set;
      int       tag;
      string    message;
      outcome_t expected;
      request_t request;
      mask  = word[7:0];
      kind  = word[11:8];
      entry = word[17:12];
      line  = word[41:18];
      set   = set_of(line);
      probes_total++;
      if (word[47:42] != 0) begin
        fail($sformatf("probe %012h has reserved bits set", word));
      end
      if (kind < 4) begin
        probe_kind_count[kind]++;
      end
      if (entry_active[entry]) begin
        fail($sformatf("probe %s line %06h uses entry %0d, still busy with line %06h", probe_name(kind), line,
                       entry, entry_line[entry]));
      end

      case (kind)
        PROBE_INVALIDATE, PROBE_DOWNGRADE: begin
          if (!line_queue.exists(line) || line_queue[line].size() == 0) begin
            fail($sformatf("probe %s to %02h for line %06h, which no request waits for", probe_name(kind), mask, line));
            return;
          end
          tag     = line_queue[line][0];
          request = requests[tag];
          if (request.phase != 0) begin
            fail($sformatf("second probe %s to %02h for l2_tag %04h line %06h", probe_name(kind), mask, tag, line));
            return;
          end
          expected = model.outcome(request.op, request.core, request.line);
          first_output(request, "probe", 1);
          if (expected.probe_kind != kind || expected.probe_mask != mask) begin
            fail($sformatf("%s core %0d line %06h l2_tag %04h: probe %s to %02h, expected %s to %02h (entry %s %02h)",
                           op_name(request.op), request.core, line, tag, probe_name(kind), mask,
                           probe_name(expected.probe_kind), expected.probe_mask,
                           state_name(model.entry_state(line)), model.entry_presence(line)));
          end
          model.apply(request.op, request.core, request.line);
          request.phase         = 1;
          request.entry         = entry;
          request.expect_kind   = expected.grant_kind;
          request.expect_source = expected.grant_source;
          requests[tag] = request;
          take_entry(entry, kind, line, tag, mask);
          deliver(mask, kind, entry, line);
        end

        PROBE_BACK_INVALIDATE: begin
          victims_total++;
          if (recovery_active && recovery_set == set) begin
            fail($sformatf("back-invalidation of line %06h while its set is under recovery", line));
          end
          message = model.victim_error(line, mask);
          if (message != "") begin
            fail(message);
          end
          if (victim_entry_of.exists(line)) begin
            fail($sformatf("second back-invalidation of line %06h", line));
          end
          if (line_queue.exists(line) && line_queue[line].size() > 0 && requests[line_queue[line][0]].phase != 0) begin
            fail($sformatf("victim line %06h is busy with l2_tag %04h", line, line_queue[line][0]));
          end
          if (line_free.exists(line) && cycle <= line_free[line]) begin
            fail($sformatf("back-invalidation of line %06h in the cycle in which it was released", line));
          end
          if (message == "") begin
            model.evict_victim(line);
          end
          victim_entry_of[line] = entry;
          victim_cycle_of[line] = cycle;
          set_inflight[set]++;
          take_entry(entry, kind, line, -1, mask);
          deliver(mask, kind, entry, line);
        end

        PROBE_RECOVER: begin
          recover_probes++;
          recover_probe_cycle = cycle;
          set = line & 'hFF;
          recover_sets.push_back(set);
          if (mask != 'hFF || (line >> 8) != 0) begin
            fail($sformatf("RECOVER probe %012h: mask must be FF and line bits 41:26 zero", word));
          end
          if (recovery_active) begin
            fail($sformatf("RECOVER for set %02h before the rebuild of set %02h", set, recovery_set));
          end
          foreach (requests[t]) begin
            if (set_of(requests[t].line) == set && requests[t].phase != 0) begin
              fail($sformatf("RECOVER for set %02h while l2_tag %04h line %06h waits for acknowledges",
                             set, t, requests[t].line));
            end
          end
          foreach (victim_entry_of[v]) begin
            if (set_of(v) == set) begin
              fail($sformatf("RECOVER for set %02h while victim line %06h waits for acknowledges", set, v));
            end
          end
          message = model.window_close(set);
          if (message != "") begin
            fail(message);
          end
          recovery_active    = 1;
          recovery_set       = set;
          recovery_entry     = entry;
          recovery_last_mask = 0;
          recovery_reports.delete();
          take_entry(entry, kind, line, -2, 0);
          deliver('hFF, kind, entry, line);
        end

        default: begin
          fail($sformatf("probe %012h has reserved kind %0d", word, kind));
        end
      endcase
    endfunction

    function void take_entry(int entry, int kind, int line, int tag, int mask);
      entry_active[entry]    = 1;
      entry_kind[entry]      = kind;
      entry_line[entry]      = line;
      entry_tag[entry]       = tag;
      entry_remaining[entry] = mask;
      entry_last_ack[entry]  = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard: reply transferred on the network link
    // ------------------------------------------------------------------------

    function void on_reply(logic [31:0] word);
      int      core;
      int      kind;
      int      entry;
      int      line;
      report_t report;
      core  = word[2:0];
      kind  = word[4:3];
      entry = word[10:5];
      replies_total++;
      case (kind)
        REPLY_ACK: begin
          if (entry_active[entry] && entry_tag[entry] != -2 && ((entry_remaining[entry] >> core) & 1) != 0) begin
            entry_remaining[entry] &= ~(1 << core);
            entry_last_ack[entry] = cycle;
            if (entry_remaining[entry] == 0 && entry_tag[entry] == -1) begin
              line = entry_line[entry];
              victim_entry_of.delete(line);
              entry_active[entry] = 0;
              line_free[line] = cycle;
              set_inflight[set_of(line)]--;
              transaction_ends[set_of(line)]++;
            end
          end else if (entry_active[entry] && entry_remaining[entry] != 0) begin
            fail($sformatf("testbench: core %0d acknowledged entry %0d, which waits for cores %02h",
                           core, entry, entry_remaining[entry]));
          end else begin
            log_error(PERR_IDLE_ACK, entry, core);
          end
        end

        REPLY_REPORT: begin
          if (recovery_active && entry == recovery_entry && ((recovery_last_mask >> core) & 1) == 0) begin
            report.core  = core;
            report.tag   = word[26:11];
            report.state = word[28:27];
            recovery_reports.push_back(report);
            if (word[29]) begin
              recovery_last_mask |= 1 << core;
            end
            if (recovery_last_mask == 'hFF) begin
              rebuild();
            end
          end else begin
            log_error(PERR_STRAY_REPORT, entry, core);
          end
        end

        default: begin
          log_error(PERR_REPLY_KIND, entry, core);
        end
      endcase
    endfunction

    // Reply errors, noted by every reserved opcode that still waits for its grant
    function void log_error(int code, int entry, int core);
      model.log_protocol_error(code);
      last_error_code  = code;
      last_error_entry = entry;
      last_error_core  = core;
      other_error_code = 0;
      foreach (requests[t]) begin
        if (requests[t].op == OP_RESERVED) begin
          requests[t].window_code  = code;
          requests[t].window_entry = entry;
          requests[t].window_core  = core;
        end
      end
    endfunction

    function void rebuild();
      bit too_many;
      bit conflict;
      model.rebuild(recovery_set, recovery_reports, too_many, conflict);
      if (too_many) begin
        log_error(PERR_TOO_MANY_TAGS, -1, -1);
      end
      if (conflict) begin
        log_error(PERR_CONFLICT, -1, -1);
      end
      model.recovery_count++;
      entry_active[recovery_entry] = 0;
      recovery_active = 0;
      rebuild_cycle   = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // One clk_mem cycle: transfers at the last edge, then the drive for the next one
    // ------------------------------------------------------------------------

    function void step(port_out_t now, bit reset_active);
      bit grant_moved;
      bit probe_moved;
      bit reply_moved;
      bit request_moved;
      cycle++;

      if (reset_active) begin
        if (!in_reset) begin
          clear();
          in_reset  = 1;
          init_wait = 1;
          if (first_request_after_reset) begin
            void'(push_request(OP_READ_SHARED, rng.range(0, CORES - 1), make_line(rng.range(1, 'hFFFF), rng.range(0, SETS - 1))));
          end
        end
        if (now.l2_req_ready || now.l2_grant_valid || now.net_probe_valid || now.net_reply_ready) begin
          fail($sformatf("during rst_mem_n: l2_req_ready %0d l2_grant_valid %0d net_probe_valid %0d net_reply_ready %0d",
                         now.l2_req_ready, now.l2_grant_valid, now.net_probe_valid, now.net_reply_ready));
        end
        init_cycles = 0;
        previous    = now;
        drive_next(1);
        return;
      end

      if (in_reset) begin
        in_reset = 0;
      end
      if (init_wait) begin
        init_cycles++;
        if (now.l2_grant_valid || now.net_probe_valid) begin
          fail("grant or probe valid during initialization");
        end
        if (now.l2_req_ready && ready_rise_cycle < 0) begin
          ready_rise_cycle = cycle;
        end
        if (now.l2_req_ready || now.net_reply_ready) begin
          if (init_cycles < INIT_CYCLES) begin
            fail($sformatf("ready rose %0d cycles after the release of rst_mem_n, before the 256-cycle initialization",
                           init_cycles));
          end
          if (now.net_reply_ready) begin
            init_wait       = 0;
            init_done_cycle = cycle;
            progress_cycle  = cycle;
          end
        end
        if (init_cycles > INIT_CYCLES + 64) begin
          fail("initialization did not end");
          init_wait = 0;
        end
      end

      // Transfers at the last edge
      reply_moved   = driven.net_reply_valid && previous.net_reply_ready;
      grant_moved   = previous.l2_grant_valid && driven.l2_grant_ready;
      probe_moved   = previous.net_probe_valid && driven.net_probe_ready;
      request_moved = driven.l2_req_valid && previous.l2_req_ready;
      if (reply_moved) begin
        void'(reply_queue.pop_front());
        reply_last_transfer = cycle;
        on_reply(driven.net_reply_data);
      end
      if (grant_moved) begin
        on_grant(previous.l2_grant_data);
        grant_last_transfer = cycle;
      end
      if (probe_moved) begin
        on_probe(previous.net_probe_data);
        probe_last_transfer = cycle;
      end
      if (request_moved) begin
        on_accept(driven.l2_req_data);
      end
      if (reply_moved || grant_moved || probe_moved || request_moved) begin
        progress_cycle = cycle;
      end

      // A valid output holds until it is taken
      if (previous.l2_grant_valid && !driven.l2_grant_ready &&
          (!now.l2_grant_valid || now.l2_grant_data != previous.l2_grant_data)) begin
        fail($sformatf("grant %012h withdrawn or changed before it was taken", previous.l2_grant_data));
      end
      if (previous.net_probe_valid && !driven.net_probe_ready &&
          (!now.net_probe_valid || now.net_probe_data != previous.net_probe_data)) begin
        fail($sformatf("probe %012h withdrawn or changed before it was taken", previous.net_probe_data));
      end
      if (now.l2_grant_valid && (!previous.l2_grant_valid || grant_moved)) begin
        grant_since = cycle;
      end
      if (now.net_probe_valid && (!previous.net_probe_valid || probe_moved)) begin
        probe_since = cycle;
      end
      if (!init_wait && !now.net_reply_ready) begin
        fail("net_reply_ready low outside reset and initialization");
      end
      if (cycle - progress_cycle > STALL_LIMIT && !idle()) begin
        fail($sformatf("no transfer on any link for %0d cycles: %s", STALL_LIMIT, describe()));
        progress_cycle = cycle;
      end

      step_cores();
      generate_traffic();
      previous = now;
      drive_next(0);
    endfunction

    function void drive_next(bit reset_active);
      if (!reset_active || first_request_after_reset) begin
        if (!l2_presenting && l2_queue.size() > 0) begin
          if (l2_queue[0].gap > 0) begin
            l2_queue[0].gap--;
          end else begin
            l2_presenting = 1;
          end
        end
      end
      driven.l2_req_valid = l2_presenting;
      if (l2_presenting) begin
        driven.l2_req_data = request_word(l2_queue[0].op, l2_queue[0].core, l2_queue[0].tag, l2_queue[0].line) |
                             l2_queue[0].reserved;
      end else begin
        driven.l2_req_data = {rng.next(), rng.next()};
      end

      // A junk reply stands valid during reset, where it must not be taken
      if (reset_active) begin
        driven.net_reply_valid = 1;
        driven.net_reply_data  = reply_word(rng.range(0, 7), REPLY_ACK, rng.range(0, 63), 0, 0, 0);
      end else begin
        driven.net_reply_valid = reply_queue.size() > 0;
        driven.net_reply_data  = reply_queue.size() > 0 ? reply_queue[0] : rng.next();
      end

      driven.l2_grant_ready  = ready_value(grant_ready_mode);
      driven.net_probe_ready = ready_value(probe_ready_mode);
      if (!driven.l2_grant_ready) begin
        grant_ready_low_cycle = cycle;
      end
      if (!driven.net_probe_ready) begin
        probe_ready_low_cycle = cycle;
      end
    endfunction

    function bit ready_value(int mode);
      case (mode)
        READY_HIGH:   return 1;
        READY_LOW:    return 0;
        default:      return rng.chance(ready_chance);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------

    function bit idle();
      if (in_reset || init_wait || l2_presenting || l2_queue.size() > 0 || reply_queue.size() > 0) begin
        return 0;
      end
      if (requests.size() > 0 || recovery_active || victim_entry_of.size() > 0) begin
        return 0;
      end
      for (int c = 0; c < CORES; c++) begin
        if (core_probes[c].size() > 0) begin
          return 0;
        end
      end
      for (int e = 0; e < 64; e++) begin
        if (entry_active[e]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function string describe();
      string text;
      int    shown;
      text = $sformatf("%0d requests waiting, %0d queued at the L2, %0d replies queued, recovery %0d",
                       requests.size(), l2_queue.size(), reply_queue.size(), recovery_active);
      shown = 0;
      foreach (requests[t]) begin
        if (shown < 4) begin
          text = {text, $sformatf("; l2_tag %04h %s core %0d line %06h accepted at cycle %0d phase %0d",
                                  t, op_name(requests[t].op), requests[t].core, requests[t].line,
                                  requests[t].accept_cycle, requests[t].phase)};
        end
        shown++;
      end
      for (int e = 0; e < 64; e++) begin
        if (entry_active[e] && entry_remaining[e] != 0) begin
          text = {text, $sformatf("; entry %0d %s line %06h waits for cores %02h", e, probe_name(entry_kind[e]),
                                  entry_line[e], entry_remaining[e])};
        end
      end
      for (int c = 0; c < CORES; c++) begin
        if (core_probes[c].size() > 0) begin
          text = {text, $sformatf("; core %0d holds %0d probes%s", c, core_probes[c].size(),
                                  core_hold[c] ? " (held)" : "")};
        end
      end
      return text;
    endfunction

    // Directory and cores agree once everything has settled
    function void check_settled();
      string message;
      int    line;
      int    holders[int];
      for (int s = 0; s < SETS; s++) begin
        message = model.window_close(s);
        if (message != "") begin
          fail(message);
        end
      end
      foreach (core_line[k]) begin
        line = k & 'hFFFFFF;
        if (holders.exists(line)) begin
          holders[line] |= 1 << (k >> 24);
        end else begin
          holders[line] = 1 << (k >> 24);
        end
      end
      foreach (holders[l]) begin
        if (!tainted.exists(l) && (holders[l] & ~model.entry_presence(l)) != 0) begin
          fail($sformatf("settled: line %06h held by cores %02h, directory lists %02h", l, holders[l],
                         model.entry_presence(l)));
        end
      end
      foreach (model.state[l]) begin
        if (!tainted.exists(l)) begin
          if (!holders.exists(l) || holders[l] != model.presence[l]) begin
            fail($sformatf("settled: entry %06h lists cores %02h, cores holding it %02h", l, model.presence[l],
                           holders.exists(l) ? holders[l] : 0));
          end
        end
      end
    endfunction

  endclass

endpackage
