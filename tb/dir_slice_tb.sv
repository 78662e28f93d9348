// ----------------------------------------------------------------------------
// dir_slice_tb.sv  Self-checking testbench of the directory slice
// ----------------------------------------------------------------------------

module dir_slice_tb;

  import dir_tb_pkg::*;
  import dir_model_pkg::*;
  import dir_env_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  real         period_ns      = 7.5;
  real         ring_period_ns = 40.0;
  logic        clk_mem        = 0;
  logic        clk_ring       = 0;
  logic        rst_mem_n      = 0;
  logic        rst_ring_n     = 0;

  logic        l2_req_valid   = 0;
  logic [63:0] l2_req_data    = 0;
  logic        l2_req_ready;
  logic        l2_grant_valid;
  logic [47:0] l2_grant_data;
  logic        l2_grant_ready = 0;

  logic        net_probe_valid;
  logic [47:0] net_probe_data;
  logic        net_probe_ready = 0;
  logic        net_reply_valid = 0;
  logic [31:0] net_reply_data  = 0;
  logic        net_reply_ready;

  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic        scan_en   = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in   = 0;
  logic [7:0]  scan_out;

  dir_slice dut (
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .l2_req_valid    (l2_req_valid),
    .l2_req_data     (l2_req_data),
    .l2_req_ready    (l2_req_ready),
    .l2_grant_valid  (l2_grant_valid),
    .l2_grant_data   (l2_grant_data),
    .l2_grant_ready  (l2_grant_ready),
    .net_probe_valid (net_probe_valid),
    .net_probe_data  (net_probe_data),
    .net_probe_ready (net_probe_ready),
    .net_reply_valid (net_reply_valid),
    .net_reply_data  (net_reply_data),
    .net_reply_ready (net_reply_ready),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  dir_ring_master ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  dir_env          env;
  xorshift         rng;
  string           test_name      = "workload";
  longint unsigned seed           = 1;
  event            cycle_done;
  bit              engine_on      = 0;
  bit              mem_reset_seen = 0;
  bit              background_on  = 0;
  bit              background_busy = 0;
  real             watchdog_us    = 2000.0;

  // ---------------------------------------------------------------------------
  // clk_mem engine: sample outputs after the edge, then drive the next inputs
  // ---------------------------------------------------------------------------

  always @(posedge clk_mem) begin
    if (engine_on) begin
      port_out_t now;
      #(period_ns / 8.0);
      now.l2_req_ready    = l2_req_ready;
      now.l2_grant_valid  = l2_grant_valid;
      now.l2_grant_data   = l2_grant_data;
      now.net_probe_valid = net_probe_valid;
      now.net_probe_data  = net_probe_data;
      now.net_reply_ready = net_reply_ready;
      env.step(now, !rst_mem_n || mem_reset_seen);
      mem_reset_seen  = 0;
      l2_req_valid    = env.driven.l2_req_valid;
      l2_req_data     = env.driven.l2_req_data;
      l2_grant_ready  = env.driven.l2_grant_ready;
      net_probe_ready = env.driven.net_probe_ready;
      net_reply_valid = env.driven.net_reply_valid;
      net_reply_data  = env.driven.net_reply_data;
      -> cycle_done;
    end
  end

  // Outputs fall as soon as the reset is asserted
  always @(negedge rst_mem_n) begin
    mem_reset_seen = 1;
    #0.2;
    if (engine_on && (l2_req_ready || l2_grant_valid || net_probe_valid || net_reply_ready)) begin
      env.fail("an L2 or network output stayed high after rst_mem_n was asserted");
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // Everything answered, and nothing more appears in the next 40 cycles
  task automatic settle(string what, int limit = 40000);
    int waited;
    waited = 0;
    forever begin
      while (!env.idle() && waited < limit) begin
        @(cycle_done);
        waited++;
      end
      if (waited >= limit) begin
        env.fail($sformatf("%s did not settle in %0d cycles: %s", what, limit, env.describe()));
        return;
      end
      cycles(40);
      waited += 40;
      if (env.idle()) begin
        return;
      end
    end
  endtask

  function automatic int push(int op, int core, int line, int gap = 0);
    return env.push_request(op, core, line, gap);
  endfunction

  function automatic bit done(int tag);
    return !env.requests.exists(tag) && !env.tag_queued(tag);
  endfunction

  task automatic wait_done(int tag, string what, int limit = 5000);
    int waited;
    waited = 0;
    while (!done(tag) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (!done(tag)) begin
      env.fail($sformatf("%s: l2_tag %04h not granted in %0d cycles: %s", what, tag, limit, env.describe()));
    end
  endtask

  task automatic wait_accepted(int tag, int limit = 2000);
    int waited;
    waited = 0;
    while (env.tag_queued(tag) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
  endtask

  task automatic wait_probes(longint target, string what, int limit = 2000);
    int waited;
    waited = 0;
    while (env.probes_total < target && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (env.probes_total < target) begin
      env.fail($sformatf("%s: %0d probes seen, expected %0d", what, env.probes_total, target));
    end
  endtask

  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while ((env.in_reset || env.init_wait || !rst_mem_n) && waited < 2000) begin
      @(cycle_done);
      waited++;
    end
    if (env.init_wait) begin
      env.fail({what, ": initialization did not end"});
    end
  endtask

  // Waits until the L2 link has taken nothing for the given number of cycles
  task automatic wait_stall(int quiet, output longint accepted);
    longint last;
    int     still;
    still = 0;
    last  = env.accepted_total;
    while (still < quiet) begin
      @(cycle_done);
      if (env.accepted_total != last) begin
        last  = env.accepted_total;
        still = 0;
      end else begin
        still++;
      end
    end
    accepted = env.accepted_total;
  endtask

  function automatic void set_delays(int low, int high);
    for (int c = 0; c < CORES; c++) begin
      env.core_delay_min[c] = low;
      env.core_delay_max[c] = high;
    end
  endfunction

  // Every core drops what it holds
  task automatic evict_all(string what);
    int keys[$];
    foreach (env.core_line[k]) begin
      keys.push_back(k);
    end
    foreach (keys[i]) begin
      void'(push(OP_EVICT, keys[i] >> 24, keys[i] & 'hFFFFFF));
    end
    settle(what);
  endtask

  // Arms the one-shot error injection
  task automatic inject(int set, int way, logic [31:0] mask);
    ring.write(REG_INJECT_MASK, mask);
    ring.write(REG_INJECT_TARGET, 32'h8000_0000 | (way << 8) | set);
  endtask

  task automatic expect_fired(string what);
    logic [31:0] target;
    ring.read(REG_INJECT_TARGET, target);
    if (target[31]) begin
      env.fail({what, ": INJECT_TARGET bit 31 still set, the injection did not fire"});
    end
  endtask

  task automatic expect_reg(int address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    ring.expect_value(address, value, mask);
  endtask

  // Protocol error log as the scoreboard expects it
  function automatic bit error_log_matches(logic [31:0] seen, int code, int entry, int core);
    logic [31:0] value;
    logic [31:0] mask;
    if (code == 0) begin
      return !seen[31];
    end
    value = 32'h8000_0000 | code;
    mask  = 32'h8000_000F;
    if (entry >= 0) begin
      value |= entry << 4;
      mask  |= 32'h0000_03F0;
    end
    if (core >= 0) begin
      value |= core << 10;
      mask  |= 32'h0000_1C00;
    end
    return (seen & mask) == (value & mask);
  endfunction

  task automatic expect_protocol_log();
    logic [31:0] seen;
    expect_reg(REG_PROTOCOL_ERROR_COUNT, env.model.protocol_error_count, 32'h0000_FFFF);
    ring.read(REG_LAST_PROTOCOL_ERROR, seen);
    if (!error_log_matches(seen, env.last_error_code, env.last_error_entry, env.last_error_core) &&
        !(env.other_error_code != 0 &&
          error_log_matches(seen, env.other_error_code, env.other_error_entry, env.other_error_core))) begin
      env.fail($sformatf("LAST_PROTOCOL_ERROR reads %08h, expected code %0d entry %0d core %0d%s", seen,
                         env.last_error_code, env.last_error_entry, env.last_error_core,
                         env.other_error_code == 0 ? "" :
                         $sformatf(" or code %0d entry %0d core %0d", env.other_error_code, env.other_error_entry,
                                   env.other_error_core)));
    end
  endtask

  // Registers that every run checks at its end
  task automatic final_checks();
    stop_background();
    settle("final drain");
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h00FF_3F03);
    expect_reg(REG_REQUEST_COUNT, env.model.request_count);
    expect_reg(REG_RECOVERY_COUNT, env.model.recovery_count, 32'h0000_FFFF);
    expect_protocol_log();
    env.check_settled();
  endtask

  // ---------------------------------------------------------------------------
  // Background ring traffic: register reads and packets of other nodes
  // ---------------------------------------------------------------------------

  task automatic background();
    logic [31:0] data;
    xorshift     local_rng;
    local_rng = new(seed + 77);
    background_busy = 1;
    while (background_on) begin
      case (local_rng.range(0, 4))
        0, 1: begin
          ring.read(REG_STATUS, data);
          if (rst_mem_n && !env.init_wait && !env.in_reset && (!data[0] || data[13:8] > 40 || data[23:16] > 128)) begin
            env.fail($sformatf("STATUS %08h: initialization not done or counts out of range", data));
          end
        end
        2: begin
          ring.expect_value(REG_ID, ID_VALUE);
        end
        default: begin
          ring.foreign(ring.random_foreign(local_rng.range(2, 8), local_rng.chance(50)));
        end
      endcase
      ring.idle_cycles(local_rng.range(1, 6));
    end
    background_busy = 0;
  endtask

  task automatic start_background();
    background_on = 1;
    fork
      background();
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    while (background_busy) begin
      @(posedge clk_ring);
    end
    ring.idle_cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic mem_reset(real length_ns);
    #(period_ns * rng.range(0, 99) / 100.0);
    rst_mem_n = 0;
    #(length_ns);
    rst_mem_n = 1;
  endtask

  task automatic ring_reset(real length_ns);
    rst_ring_n = 0;
    #(length_ns);
    rst_ring_n = 1;
  endtask

  // A write under way during reset: the register afterwards must be one whole value
  task automatic check_write_outcome(string what, int mode, int status, bit answered, logic [31:0] old_value,
                                     logic [31:0] new_value);
    logic [31:0] seen;
    int          reply_status;
    bit          reply_answered;
    ring.transact(0, REG_INJECT_MASK, 0, reply_status, seen, reply_answered);
    if (!reply_answered) begin
      ring.transact(0, REG_INJECT_MASK, 0, reply_status, seen, reply_answered);
    end
    if (!reply_answered || reply_status != 0) begin
      env.fail($sformatf("%s: INJECT_MASK could not be read after the reset", what));
      return;
    end
    case (mode)
      0: begin
        if (seen !== old_value && seen !== new_value) begin
          env.fail($sformatf("%s: INJECT_MASK %08h after a ring reset, expected old %08h or new %08h",
                             what, seen, old_value, new_value));
        end
        if (answered && status == 0 && seen !== new_value) begin
          env.fail($sformatf("%s: write answered done, INJECT_MASK reads %08h", what, seen));
        end
        if (answered && status != 0) begin
          env.fail($sformatf("%s: write answered with status %0d, and rst_mem_n was never asserted", what, status));
        end
      end
      1: begin
        if (seen !== 0 && seen !== new_value) begin
          env.fail($sformatf("%s: INJECT_MASK %08h after rst_mem_n, expected 0 or %08h", what, seen, new_value));
        end
        if (answered && status == 1 && seen !== 0) begin
          env.fail($sformatf("%s: write answered with status 1, yet INJECT_MASK reads %08h", what, seen));
        end
      end
      default: begin
        if (seen !== 0) begin
          env.fail($sformatf("%s: INJECT_MASK %08h after both resets, expected 0", what, seen));
        end
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Workload: throughput and latency windows, then a sustained mix
  // ---------------------------------------------------------------------------

  // share 0: no probes, 1: one request in four probes, 2: every request probes
  task automatic workload_window(int share, output int accepted);
    int     total;
    int     first;
    int     lines[$];
    int     cores[$];
    int     ops[$];
    int     line;
    int     core;
    int     owner;
    bit     probing;
    longint start;
    total = 1100;
    first = 50;
    for (int i = 0; i < total; i++) begin
      line    = make_line('h1000 + share * 'h800 + i, i % SETS);
      core    = i % CORES;
      owner   = (core + 1 + (i / CORES) % (CORES - 1)) % CORES;
      probing = share == 2 || (share == 1 && i % 4 == 0);
      lines.push_back(line);
      cores.push_back(core);
      if (probing) begin
        void'(push(OP_READ_SHARED, owner, line));
        ops.push_back(i % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE);
      end else begin
        ops.push_back(i % 3 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED);
      end
    end
    settle("workload preload");

    env.accept_log.delete();
    env.log_accepts     = 1;
    env.measure_latency = 1;
    foreach (lines[i]) begin
      void'(push(ops[i], cores[i], lines[i]));
    end
    settle("workload window");
    env.log_accepts     = 0;
    env.measure_latency = 0;

    start    = env.accept_log[first];
    accepted = 0;
    foreach (env.accept_log[i]) begin
      if (env.accept_log[i] >= start && env.accept_log[i] < start + 1000) begin
        accepted++;
      end
    end
    $display("workload window with %s probing: %0d requests accepted in 1000 cycles",
             share == 0 ? "no" : share == 1 ? "one in four" : "every request", accepted);
    evict_all("workload evictions");
  endtask

  task automatic test_workload();
    int accepted[3];
    int lowest;
    env.grant_ready_mode = READY_HIGH;
    env.probe_ready_mode = READY_HIGH;
    set_delays(1, 3);
    env.latency_max   = 0;
    env.latency_count = 0;
    for (int share = 0; share < 3; share++) begin
      workload_window(share, accepted[share]);
    end
    lowest = accepted[0];
    for (int share = 1; share < 3; share++) begin
      if (accepted[share] < lowest) begin
        lowest = accepted[share];
      end
    end

    // Sustained mix for the power estimate
    for (int s = 0; s < SETS; s++) begin
      env.traffic_sets.push_back(s);
    end
    env.traffic_tags     = 6;
    env.traffic_rate     = 90;
    env.traffic_evict    = 30;
    env.traffic_unique   = 35;
    env.core_limit       = 6;
    env.grant_ready_mode = READY_RANDOM;
    env.probe_ready_mode = READY_RANDOM;
    env.ready_chance     = 95;
    set_delays(2, 10);
    env.junk_reserved = 1;
    env.traffic_on    = 1;
    cycles(3000);
    env.traffic_on = 0;
    settle("workload mix");

    $display("uncontended requests measured: %0d", env.latency_count);
    $display("FIGURE requests_per_kcycle %0d", lowest);
    $display("FIGURE uncontended_latency_cycles %0d", env.latency_max);
    if (lowest < 1000) begin
      env.fail($sformatf("throughput %0d requests per 1000 cycles, goal 1000", lowest));
    end
    if (env.latency_count == 0) begin
      env.fail("no uncontended request was measured");
    end else if (env.latency_max > 6) begin
      env.fail($sformatf("uncontended latency %0d cycles, goal at most 6", env.latency_max));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic with ready toggling in every cycle
  // ---------------------------------------------------------------------------

  // Repeats the injection until the log shows it, since a write close behind can hide a flipped entry
  task automatic random_injection(bit uncorrectable);
    int          set;
    int          way;
    int          tries;
    int          recoveries;
    logic [31:0] log_value;
    logic [31:0] target;
    bit          seen;
    seen = 0;
    for (tries = 0; tries < 6 && !seen; tries++) begin
      set        = env.traffic_sets[0];
      way        = rng.range(0, WAYS - 1);
      recoveries = env.model.recovery_count;
      if (uncorrectable) begin
        inject(set, way, 32'h3 << rng.range(0, 30));
      end else begin
        inject(set, way, 32'h1 << rng.range(0, 31));
      end
      for (int wait_round = 0; wait_round < 40; wait_round++) begin
        ring.read(REG_INJECT_TARGET, target);
        if (!target[31]) begin
          break;
        end
        ring.idle_cycles(10);
      end
      if (target[31]) begin
        env.fail($sformatf("injection into set %02h way %0d never fired", set, way));
        ring.write(REG_INJECT_TARGET, 0);
        return;
      end
      cycles(600);
      ring.read(uncorrectable ? REG_LAST_UNCORRECTABLE : REG_LAST_CORRECTED, log_value);
      if (log_value[31]) begin
        seen = 1;
        if (log_value[7:0] != set || log_value[10:8] != way) begin
          env.fail($sformatf("LAST_%s %08h, injected set %02h way %0d", uncorrectable ? "UNCORRECTABLE" : "CORRECTED",
                             log_value, set, way));
        end
        if (uncorrectable && env.model.recovery_count == recoveries && !env.recovery_active) begin
          env.fail("uncorrectable entry logged, and no set recovery followed");
        end
      end
    end
    if (!seen) begin
      env.fail($sformatf("%s injection never reached the log", uncorrectable ? "double-bit" : "single-bit"));
    end
  endtask

  task automatic test_random();
    int          chances[4] = '{50, 20, 80, 50};
    logic [31:0] count;
    if (seed == 3) begin
      env.traffic_sets = '{'h08, 'h09, 'h0A, 'h0B, 'h08, 'h09, 'h0A, 'h0B};
      for (int s = 'h80; s < 'h88; s++) begin
        env.traffic_sets.push_back(s);
      end
      env.traffic_tags  = 14;
      env.traffic_evict = 15;
    end else if (seed == 2) begin
      for (int s = 'h20; s < 'h50; s++) begin
        env.traffic_sets.push_back(s);
      end
      for (int k = 0; k < 8; k++) begin
        env.traffic_sets.push_back('h20);
      end
      env.traffic_tags  = 10;
      env.traffic_evict = 30;
    end else begin
      env.traffic_sets = '{'h05, 'h06, 'h07, 'hC8};
      for (int s = 'h10; s < 'h1C; s++) begin
        env.traffic_sets.push_back(s);
      end
      env.traffic_tags  = 12;
      env.traffic_evict = 20;
    end
    env.traffic_rate     = 70;
    env.traffic_unique   = 40;
    env.junk_reserved    = 1;
    env.core_limit       = 4;
    env.l2_gap_rate      = 20;
    env.grant_ready_mode = READY_RANDOM;
    env.probe_ready_mode = READY_RANDOM;
    set_delays(1, 12);

    // Slow cores and a busy request stream keep most busy-line entries in use
    if (seed == 3) begin
      env.traffic_rate = 95;
      env.core_limit   = 8;
      env.l2_gap_rate  = 0;
      set_delays(10, 60);
    end
    if (seed == 1) begin
      start_background();
    end

    for (int phase = 0; phase < 4; phase++) begin
      env.ready_chance = chances[phase];
      env.traffic_on   = 1;
      if (seed == 2 && phase == 1) begin
        random_injection(0);
      end else if (seed >= 2 && phase == 2) begin
        random_injection(1);
      end else begin
        cycles(5000);
      end
      env.traffic_on = 0;
      settle($sformatf("random phase %0d", phase));
    end
    stop_background();
    $display("random traffic: %0d requests, %0d grants, %0d replies; probes: %0d INVALIDATE, %0d DOWNGRADE, %0d BACK_INVALIDATE, %0d RECOVER",
             env.accepted_total, env.grants_total, env.replies_total, env.probe_kind_count[PROBE_INVALIDATE],
             env.probe_kind_count[PROBE_DOWNGRADE], env.probe_kind_count[PROBE_BACK_INVALIDATE],
             env.probe_kind_count[PROBE_RECOVER]);
    for (int kind = PROBE_INVALIDATE; kind <= PROBE_BACK_INVALIDATE; kind++) begin
      if (env.probe_kind_count[kind] == 0) begin
        env.fail($sformatf("random traffic sent no %s probe", probe_name(kind)));
      end
    end
    if (seed == 2) begin
      ring.read(REG_CORRECTED_COUNT, count);
      if (count[15:0] == 0) begin
        env.fail("CORRECTED_COUNT is 0 after a single-bit injection that was logged");
      end
    end
    if (seed >= 2) begin
      ring.read(REG_UNCORRECTABLE_COUNT, count);
      if (count[15:0] == 0) begin
        env.fail("UNCORRECTABLE_COUNT is 0 after a double-bit injection that was logged");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // ECC: correction, recovery, conflicting and excess reports
  // ---------------------------------------------------------------------------

  task automatic test_ecc();
    int          line_a;
    int          line_b;
    int          line_c;
    int          line_d;
    int          line_e;
    int          line_f;
    int          line_g;
    int          lines[8];
    int          tag_w;
    int          tag_y;
    int          tag_f;
    int          line_h;
    int          line_i;
    int          order;
    int          tags[$];
    int          patterns[$];
    int          found;
    longint      recovered;
    logic [31:0] data;
    set_delays(1, 4);

    // Ways fill from way 0 upward and an emptied way is filled first; an empty mask shows which way is written
    for (int w = 0; w < 6; w++) begin
      void'(push(OP_READ_SHARED, w, make_line('h150 + w, 'h70)));
      settle("fill set 70");
    end
    inject('h70, 2, 0);
    void'(push(OP_EVICT, 2, make_line('h152, 'h70)));
    settle("evict from way 2");
    expect_fired("evict from way 2");
    inject('h70, 4, 0);
    void'(push(OP_EVICT, 4, make_line('h154, 'h70)));
    settle("evict from way 4");
    expect_fired("evict from way 4");
    for (int k = 0; k < 3; k++) begin
      inject('h70, 2 + 2 * k, 0);
      void'(push(OP_READ_UNIQUE, 6 + k % 2, make_line('h160 + k, 'h70)));
      settle("refill set 70");
      expect_fired($sformatf("miss expected in way %0d", 2 + 2 * k));
    end

    // Every way in turn: a fill of an empty set, then a refill after its line is evicted
    for (int w = 0; w < WAYS; w++) begin
      inject('h74, w, 0);
      void'(push(OP_READ_SHARED, w, make_line('h180 + w, 'h74)));
      settle("fill set 74");
      expect_fired($sformatf("fill expected in way %0d", w));
    end
    for (int w = 0; w < WAYS; w++) begin
      void'(push(OP_EVICT, w, make_line('h180 + w, 'h74)));
      settle("evict from set 74");
      inject('h74, w, 0);
      void'(push(OP_READ_SHARED, (w + 3) % CORES, make_line('h190 + w, 'h74)));
      settle("refill set 74");
      expect_fired($sformatf("refill expected in way %0d", w));
    end

    // A line read again after its eviction takes the lowest invalid way, not the way that it left
    for (int w = 1; w < WAYS; w++) begin
      int line_w;
      int line_0;
      line_w = make_line('h190 + w, 'h74);
      line_0 = w == 1 ? make_line('h190, 'h74) : make_line('h190 + w - 1, 'h74);
      void'(push(OP_EVICT, (w + 3) % CORES, line_w));
      void'(push(OP_EVICT, w == 1 ? 3 : (w + 2) % CORES, line_0));
      settle("evict a way and way 0");
      inject('h74, 0, 0);
      void'(push(OP_READ_SHARED, (w + 3) % CORES, line_w));
      settle("line read again after its eviction");
      expect_fired($sformatf("line evicted from way %0d expected in way 0", w));
      void'(push(OP_READ_SHARED, (w + 2) % CORES, make_line('h1A0 + w, 'h74)));
      settle("refill of the emptied way");
    end

    // Tag 0 in an empty set, where every invalid entry may hold tag 0
    inject('h75, 0, 0);
    void'(push(OP_READ_SHARED, 1, make_line(0, 'h75)));
    settle("tag 0 in an empty set");
    expect_fired("tag 0 expected in way 0");

    // A read by the exclusive owner leaves its entry unchanged and writes nothing, so the injection stays armed
    inject('h74, 5, 32'h0000_0001);
    void'(push(OP_READ_SHARED, 7, make_line('h1A5, 'h74)));
    void'(push(OP_READ_UNIQUE, 7, make_line('h1A5, 'h74)));
    settle("reads by the owner");
    expect_reg(REG_INJECT_TARGET, 32'h8000_0574, 32'h8000_07FF);
    ring.write(REG_INJECT_TARGET, 0);

    // Single-bit error with and without write-back
    ring.write(REG_CONTROL, 0);
    expect_reg(REG_CONTROL, 0, 1);
    line_a = make_line('h100, 'h10);
    inject('h10, 0, 32'h0000_0001);
    void'(push(OP_READ_SHARED, 0, line_a));
    settle("single-bit fill");
    expect_fired("single-bit");
    for (int i = 0; i < 3; i++) begin
      void'(push(OP_EVICT, 5, make_line('h200, 'h10)));
      settle("stray evict");
    end
    expect_reg(REG_CORRECTED_COUNT, 3, 32'h0000_FFFF);
    expect_reg(REG_LAST_CORRECTED, 32'h8000_0010, 32'h8000_07FF);
    ring.write(REG_CONTROL, 1);
    void'(push(OP_EVICT, 5, make_line('h200, 'h10)));
    settle("stray evict with write-back");
    void'(push(OP_EVICT, 6, make_line('h201, 'h10)));
    settle("stray evict after write-back");
    expect_reg(REG_CORRECTED_COUNT, 4, 32'h0000_FFFF);
    void'(push(OP_READ_SHARED, 1, line_a));
    settle("read of corrected line");
    ring.write(REG_CORRECTED_COUNT, 32'hFFFF_FFFF);
    ring.write(REG_LAST_CORRECTED, 0);
    expect_reg(REG_CORRECTED_COUNT, 0);
    expect_reg(REG_LAST_CORRECTED, 0);
    expect_reg(REG_UNCORRECTABLE_COUNT, 0);

    // Uncorrectable entry found by a request with a queued follower, while another line waits for acknowledges
    line_a = make_line('h101, 'h20);
    line_b = make_line('h102, 'h20);
    line_c = make_line('h103, 'h20);
    void'(push(OP_READ_SHARED, 0, line_a));
    settle("fill way 0");
    void'(push(OP_READ_SHARED, 2, line_b));
    settle("fill way 1");
    if (env.model.way_of(line_a) != 0 || env.model.way_of(line_b) != 1) begin
      env.fail("testbench: ways of set 20 not as planned");
    end
    env.core_hold[2] = 1;
    tag_y = push(OP_READ_UNIQUE, 3, line_b);
    wait_probes(env.probes_total + 1, "invalidation of line b");
    tag_f = push(OP_READ_SHARED, 7, line_b);
    cycles(20);
    inject('h20, 0, 32'h0000_0003);
    tag_w = push(OP_READ_SHARED, 1, line_a);
    wait_done(tag_w, "downgrade that writes the flipped entry");
    expect_fired("double-bit");
    recovered = env.recover_probes;
    tags.delete();
    tags.push_back(tag_f);
    tags.push_back(push(OP_READ_SHARED, 4, line_a));
    tags.push_back(push(OP_READ_UNIQUE, 5, line_a));
    tags.push_back(push(OP_READ_UNIQUE, 0, line_b, 3));
    tags.push_back(push(OP_READ_SHARED, 6, line_c, 10));
    cycles(150);
    if (env.recover_probes != recovered) begin
      env.fail("RECOVER sent while line b still waited for its acknowledge");
    end
    foreach (tags[i]) begin
      if (env.request_first_output.exists(tags[i])) begin
        env.fail($sformatf("held request l2_tag %04h answered before the recovery", tags[i]));
      end
    end
    env.core_hold[7] = 1;
    env.core_hold[2] = 0;
    wait_done(tag_y, "line b after its acknowledge");
    wait_probes(env.probes_total + 1, "RECOVER probe");
    cycles(30);
    if (env.recover_probes != recovered + 1) begin
      env.fail("no RECOVER after the uncorrectable entry");
    end
    expect_reg(REG_STATUS, 32'h0000_0003, 32'h0000_0003);

    // One bit flipped in the rebuild write of way 5 is corrected by the held requests that read the set
    inject('h20, 5, 32'h0000_0100);
    env.core_hold[7] = 0;
    settle("recovery of set 20");
    expect_fired("rebuild write of set 20 way 5");
    expect_reg(REG_LAST_CORRECTED, 32'h8000_0520, 32'h8000_07FF);
    foreach (tags[i]) begin
      if (!env.request_first_output.exists(tags[i]) || env.request_first_output[tags[i]] <= env.rebuild_cycle) begin
        env.fail($sformatf("held request l2_tag %04h not answered after the rebuild", tags[i]));
      end
    end
    expect_reg(REG_UNCORRECTABLE_COUNT, 1, 32'h0000_FFFF);
    expect_reg(REG_LAST_UNCORRECTABLE, 32'h8000_0020, 32'h8000_07FF);
    expect_reg(REG_RECOVERY_COUNT, 1, 32'h0000_FFFF);
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h00FF_3F03);

    // Held requests for two lines of one set keep each line's order
    line_d = make_line('h111, 'h30);
    line_e = make_line('h112, 'h30);
    void'(push(OP_READ_SHARED, 0, line_d));
    settle("fill way 0 of set 30");
    void'(push(OP_READ_SHARED, 1, line_e));
    settle("fill way 1 of set 30");
    inject('h30, 1, 32'h0000_0300);
    void'(push(OP_READ_SHARED, 2, line_e));
    settle("flip way 1 of set 30");
    expect_fired("set 30");
    recovered = env.recover_probes;
    tags.delete();
    tags.push_back(push(OP_READ_SHARED, 3, line_d));
    tags.push_back(push(OP_READ_UNIQUE, 4, line_e));
    tags.push_back(push(OP_READ_SHARED, 5, line_d));
    tags.push_back(push(OP_EVICT, 2, line_e));
    tags.push_back(push(OP_READ_UNIQUE, 6, line_d));
    tags.push_back(push(OP_READ_SHARED, 7, line_e));
    settle("recovery of set 30");
    if (env.recover_probes != recovered + 1) begin
      env.fail("no RECOVER for set 30");
    end
    foreach (tags[i]) begin
      if (env.request_first_output[tags[i]] <= env.rebuild_cycle) begin
        env.fail($sformatf("request l2_tag %04h to the held set answered before the rebuild", tags[i]));
      end
    end

    // Requests right behind the finder may count the same entry again
    ring.read(REG_UNCORRECTABLE_COUNT, data);
    found = data[15:0];
    if (found < 2) begin
      env.fail($sformatf("UNCORRECTABLE_COUNT %0d after two uncorrectable entries", found));
    end

    // Conflicting reports: one core claims a line that another holds exclusive
    line_f = make_line('h121, 'h40);
    line_g = make_line('h122, 'h40);
    void'(push(OP_READ_SHARED, 0, line_f));
    settle("fill way 0 of set 40");
    void'(push(OP_READ_SHARED, 1, line_g));
    settle("fill way 1 of set 40");
    inject('h40, 1, 32'h0000_0030);
    void'(push(OP_READ_SHARED, 2, line_g));
    settle("flip way 1 of set 40");
    env.core_extra_reports[6].push_back('{core: 6, tag: 'h121, state: STATE_SHARED});
    void'(push(OP_READ_SHARED, 3, line_g));
    settle("recovery of set 40");
    env.set_core_state(0, line_f, STATE_SHARED);
    env.tainted[line_f] = 1;
    expect_protocol_log();
    if (env.last_error_code != PERR_CONFLICT) begin
      env.fail("testbench: conflicting reports expected to log error 5");
    end
    void'(push(OP_READ_SHARED, 4, line_f));
    void'(push(OP_READ_UNIQUE, 5, line_f));
    settle("requests after the conflicting reports");

    // Nine tags reported for one set: the first eight are kept
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line('h131 + w, 'h50);
      void'(push(OP_READ_SHARED, w, lines[w]));
      settle("fill set 50");
    end
    for (int w = 0; w < WAYS; w++) begin
      if (w != 3) begin
        void'(push(OP_READ_SHARED, (w + 1) % CORES, lines[w]));
      end
    end
    settle("share every line of set 50");
    inject('h50, 3, 32'h0001_0001);
    void'(push(OP_READ_SHARED, 4, lines[3]));
    settle("flip way 3 of set 50");
    env.core_extra_reports[6].push_back('{core: 6, tag: 'h1FF, state: STATE_SHARED});
    env.core_hold[6] = 1;
    recovered = env.recover_probes;
    void'(push(OP_READ_SHARED, 0, lines[5]));
    wait_probes(env.probes_total + 1, "RECOVER for set 50");
    cycles(60);
    env.core_hold[6] = 0;
    settle("recovery of set 50");
    if (env.recover_probes != recovered + 1) begin
      env.fail("no RECOVER for set 50");
    end
    expect_protocol_log();
    if (env.last_error_code != PERR_TOO_MANY_TAGS) begin
      env.fail("testbench: nine tags expected to log error 3");
    end
    void'(push(OP_READ_SHARED, 1, make_line('h1FF, 'h50)));
    for (int w = 0; w < WAYS; w++) begin
      void'(push(OP_READ_UNIQUE, (w + 2) % CORES, lines[w]));
    end
    settle("requests after the excess report");

    // A line shared by every core is rebuilt with every core present; the first report comes from core 0, then
    // from core 7, so that every other core's report merges into the kept entry
    for (int round = 0; round < 2; round++) begin
      int first;
      int set;
      first  = round == 0 ? 0 : 7;
      set    = 'h71 + round;
      line_h = make_line('h171, set);
      line_i = make_line('h172, set);
      for (int c = 0; c < CORES; c++) begin
        void'(push(OP_READ_SHARED, (first + c) % CORES, line_h));
        settle("share a line with every core");
      end
      void'(push(OP_READ_SHARED, 3, line_i));
      settle("second line of the set");
      inject(set, 1, 32'h0000_0C00);
      void'(push(OP_READ_SHARED, 5, line_i));
      settle("flip way 1");
      expect_fired("line shared by every core");
      set_delays(20, 40);
      env.core_delay_min[first] = 1;
      env.core_delay_max[first] = 1;
      void'(push(OP_READ_UNIQUE, (first + 1) % CORES, line_h));
      settle("recovery of a line shared by every core");
      set_delays(1, 4);
    end

    // Two sets found uncorrectable back to back recover one after the other, in that order
    line_h = make_line('h141, 'h60);
    line_i = make_line('h142, 'h61);
    inject('h60, 0, 32'h0000_0005);
    void'(push(OP_READ_SHARED, 0, line_h));
    settle("flip way 0 of set 60");
    expect_fired("set 60");
    inject('h61, 0, 32'h0000_0006);
    void'(push(OP_READ_SHARED, 1, line_i));
    settle("flip way 0 of set 61");
    expect_fired("set 61");
    env.core_hold[5] = 1;
    order = env.recover_sets.size();
    void'(push(OP_READ_SHARED, 2, line_h));
    void'(push(OP_READ_SHARED, 3, line_i));
    wait_probes(env.probes_total + 1, "first of two recoveries");
    cycles(100);
    if (env.recover_sets.size() != order + 1 || env.recover_sets[order] != 'h60) begin
      env.fail("set 60, found first, was not the only set in recovery while its reports were held");
    end
    env.core_hold[5] = 0;
    settle("two recoveries");
    if (env.recover_sets.size() != order + 2 || env.recover_sets[order + 1] != 'h61) begin
      env.fail("set 61 did not recover after set 60");
    end
    expect_reg(REG_UNCORRECTABLE_COUNT, found + 6, 32'h0000_FFFF);
    expect_reg(REG_RECOVERY_COUNT, 8, 32'h0000_FFFF);

    // State 3 after correction. Bit 17 turns a shared entry into state 3, and the check bits flipped with it either
    // equal its column of the check matrix, which leaves a valid word that reads state 3, or leave an even syndrome,
    // an uncorrectable entry. Data columns have weight 3 or 5, so one of the 26 patterns below is the column, and
    // every one of them must recover the set.
    ring.read(REG_UNCORRECTABLE_COUNT, data);
    found = data[15:0];
    patterns.delete();
    for (int pattern = 1; pattern < 64; pattern++) begin
      if (popcount8(pattern) == 3 || popcount8(pattern) == 5) begin
        patterns.push_back(pattern);
      end
    end
    foreach (patterns[k]) begin
      line_h = make_line('h1C0, 'hA0 + k);
      void'(push(OP_READ_SHARED, 0, line_h));
      settle("exclusive entry for state 3");
      inject('hA0 + k, 0, (32'(patterns[k]) << 26) | 32'h0002_0000);
      void'(push(OP_READ_SHARED, 1, line_h));
      settle("shared entry written with state 3");
      expect_fired($sformatf("state 3 with check bits %02h", patterns[k]));
      recovered = env.recover_probes;
      void'(push(OP_READ_SHARED, 2, line_h));
      settle("read of the entry with state 3");
      if (env.recover_probes != recovered + 1) begin
        env.fail($sformatf("state bit 17 flipped with check bits %02h: %0d RECOVER probes, expected 1", patterns[k],
                           env.recover_probes - recovered));
      end
      expect_reg(REG_LAST_UNCORRECTABLE, 32'h8000_00A0 + k, 32'h8000_07FF);
    end
    expect_reg(REG_UNCORRECTABLE_COUNT, found + patterns.size(), 32'h0000_FFFF);
    rearm_sweep();
  endtask

  // The rebuild writes an uncorrectable entry, and the hold's own request finds it in the cycle in which the last
  // request of the held list is released, so the re-armed hold has an empty list. It must stay in place until the
  // second rebuild: a new request to the set joins its list and is not counted again. Lines of other sets kept busy
  // put the set hold in BLT entry k.
  task automatic rearm_sweep();
    int          busy_lines[$];
    int          tags[$];
    int          line_0;
    int          set;
    int          tag_w;
    longint      recovered;
    longint      rebuilt;
    int          waited;
    logic [31:0] data;
    int          found;
    ring.read(REG_UNCORRECTABLE_COUNT, data);
    found = data[15:0];
    for (int k = 0; k < 22; k++) begin
      set    = 'hC0 + k;
      line_0 = make_line('h600, set);
      busy_lines.delete();
      void'(push(OP_READ_SHARED, 0, line_0));
      for (int j = 0; j < k; j++) begin
        busy_lines.push_back(make_line('h700 + 32 * k + j, 'hE0 + j));
        void'(push(OP_READ_SHARED, 7, busy_lines[j]));
      end
      settle("preload of the re-armed hold");
      env.core_hold[7] = 1;
      foreach (busy_lines[j]) begin
        void'(push(OP_READ_UNIQUE, 6, busy_lines[j]));
      end
      wait_probes(env.probes_total + k, "busy lines of the re-armed hold");
      inject(set, 0, 32'h0000_0003 << (k % 30));
      tag_w = push(OP_READ_SHARED, 1, line_0);
      wait_done(tag_w, "write of the flipped entry");
      expect_fired("entry that starts the re-armed hold");

      // The hold's own request, then one request on its list; the reports of core 7 wait behind its acknowledges
      recovered = env.recover_probes;
      tags.delete();
      tags.push_back(push(OP_READ_SHARED, 2, make_line('h601, set)));
      wait_accepted(tags[0]);
      cycles(10);
      tags.push_back(push(OP_READ_SHARED, 3, make_line('h602, set)));
      wait_accepted(tags[1]);
      cycles(10);
      inject(set, 3, 32'h0000_0003 << ((k + 11) % 30));
      rebuilt = env.rebuild_cycle;
      env.core_hold[7] = 0;
      waited = 0;
      while (env.rebuild_cycle == rebuilt && waited < 2000) begin
        @(cycle_done);
        waited++;
      end
      env.core_hold[5] = 1;
      while (env.recover_probes < recovered + 2 && waited < 4000) begin
        @(cycle_done);
        waited++;
      end
      if (env.recover_probes < recovered + 2) begin
        env.fail($sformatf("re-armed hold in BLT entry %0d: no second RECOVER after the flipped rebuild write", k));
      end

      // A new request while the re-armed set waits for the reports of core 5
      tags.push_back(push(OP_READ_SHARED, 4, make_line('h603, set)));
      wait_accepted(tags[2]);
      cycles(30);
      env.core_hold[5] = 0;
      settle("re-armed hold");
      expect_fired("rebuild write of the re-armed set");
      if (env.recover_probes != recovered + 2) begin
        env.fail($sformatf("re-armed hold in BLT entry %0d: %0d RECOVER probes, expected 2", k,
                           env.recover_probes - recovered));
      end
      foreach (tags[i]) begin
        if (!env.request_first_output.exists(tags[i]) || env.request_first_output[tags[i]] <= env.rebuild_cycle) begin
          env.fail($sformatf("re-armed hold in BLT entry %0d: l2_tag %04h not answered after the second rebuild", k,
                             tags[i]));
        end
      end
      // The hold's entry is free once its list is empty and the recovery has ended
      expect_reg(REG_STATUS, 32'h0000_0001, 32'h00FF_3F03);
    end
    expect_reg(REG_UNCORRECTABLE_COUNT, found + 2 * 22, 32'h0000_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // Conflicts: one line, one set, victims, busy sets and the pending table's three accesses
  // ---------------------------------------------------------------------------

  task automatic test_conflicts();
    int     order[8];
    int     line;
    int     set;
    int     held;
    int     op;
    int     tag_m;
    int     tag_r;
    int     lines[8];
    int     spacing;
    bit     reached[7];
    longint accept_m;
    longint accept_r;
    longint release_cycle;
    set_delays(1, 8);
    foreach (reached[k]) begin
      reached[k] = 0;
    end
    env.grant_ready_mode = READY_RANDOM;
    env.probe_ready_mode = READY_RANDOM;
    env.ready_chance     = 70;

    // Back-to-back requests to one line, each from another core
    for (int round = 0; round < 12; round++) begin
      line = make_line('h300 + round % 3, 'h60 + round % 4);
      foreach (order[i]) begin
        order[i] = i;
      end
      for (int i = CORES - 1; i > 0; i--) begin
        int j;
        int swap;
        j        = rng.range(0, i);
        swap     = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i]) begin
        held = env.core_state(order[i], line);
        if (held != STATE_INVALID && rng.chance(30)) begin
          op = OP_EVICT;
        end else begin
          op = rng.chance(50) ? OP_READ_UNIQUE : OP_READ_SHARED;
        end
        void'(push(op, order[i], line));
      end
      settle("one-line burst");
    end

    // Back-to-back requests to one set, filling it and then evicting from it
    for (int round = 0; round < 4; round++) begin
      set = 'h68 + round % 2;
      for (int i = 0; i < 8; i++) begin
        void'(push(rng.chance(40) ? OP_READ_UNIQUE : OP_READ_SHARED, rng.range(0, 7),
                   make_line('h320 + round * 8 + i, set)));
      end
      settle("one-set burst");
    end
    env.grant_ready_mode = READY_HIGH;
    env.probe_ready_mode = READY_HIGH;

    // A miss that needs a victim, and a request for the only idle line 1 to 6 cycles later
    for (int k = 1; k <= 6; k++) begin
      set = 'h70 + k;
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = make_line('h400 + w, set);
        void'(push(OP_READ_SHARED, w == 0 ? 7 : 0, lines[w]));
        settle("fill for the victim test");
      end
      env.core_hold[0] = 1;
      for (int w = 1; w < WAYS; w++) begin
        void'(push(OP_READ_UNIQUE, 1, lines[w]));
      end
      wait_probes(env.probes_total + 7, "busy lines of the victim test");
      cycles(5);
      tag_m = push(OP_READ_SHARED, 2, make_line('h4FF, set));
      tag_r = push(OP_READ_SHARED, 3, lines[0], k - 1);
      wait_accepted(tag_r);
      accept_m = env.accept_of[tag_m];
      accept_r = env.accept_of[tag_r];
      spacing  = int'(accept_r - accept_m);
      if (spacing == k) begin
        reached[k] = 1;
      end else begin
        env.note($sformatf("victim test: request for the victim accepted %0d cycles after the miss, planned %0d",
                           spacing, k));
      end
      cycles(100);
      env.core_hold[0] = 0;
      settle("victim test");
    end
    for (int k = 1; k <= 3; k++) begin
      if (!reached[k]) begin
        env.fail($sformatf("victim test at distance %0d was never reached", k));
      end
    end

    // A miss while every way of its set is busy
    set = 'h7A;
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line('h440 + w, set);
      void'(push(OP_READ_SHARED, 0, lines[w]));
      settle("fill for the busy-set test");
    end
    env.core_hold[0] = 1;
    for (int w = 0; w < WAYS; w++) begin
      void'(push(OP_READ_UNIQUE, 1, lines[w]));
    end
    wait_probes(env.probes_total + 8, "busy set");
    tag_m = push(OP_READ_SHARED, 2, make_line('h4FE, set));
    cycles(150);
    if (env.request_first_output.exists(tag_m)) begin
      env.fail("miss to a set with every way busy was answered before any way was free");
    end
    release_cycle = env.cycle;
    env.core_hold[0] = 0;
    settle("busy-set test");
    if (!env.request_first_output.exists(tag_m) || env.request_first_output[tag_m] <= release_cycle) begin
      env.fail("miss to the busy set not answered after the release");
    end

    // A replay, an enqueue and a park in one cycle, swept over the replay's timing
    for (int step = 0; step < 15; step++) begin
      int     delay;
      int     line_q;
      int     tag_p;
      int     tag_e;
      longint pushed;
      delay  = step - 12;
      set    = 'h90 + step;
      line_q = make_line('h5F0, 'hB0 + step);
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = make_line('h500 + w, set);
        void'(push(OP_READ_SHARED, 0, lines[w]));
      end
      void'(push(OP_READ_SHARED, 4, line_q));
      settle("fill for the three-access test");
      env.core_hold[0] = 1;
      env.core_hold[4] = 1;
      for (int w = 0; w < WAYS; w++) begin
        void'(push(OP_READ_UNIQUE, 1, lines[w]));
      end
      void'(push(OP_READ_UNIQUE, 5, line_q));
      void'(push(OP_READ_SHARED, 6, line_q));
      wait_probes(env.probes_total + 9, "busy lines of the three-access test");
      cycles(20);
      pushed = env.cycle;
      tag_p  = push(OP_READ_SHARED, 2, make_line('h5EE, set), 10);
      tag_e  = push(OP_READ_SHARED, 3, lines[1], 2);
      while (env.cycle < pushed + 12 + delay) begin
        @(cycle_done);
      end
      release_cycle = env.cycle;
      env.release_core(4);
      env.core_hold[4] = 0;
      cycles(60);
      if (env.accept_of.exists(tag_p)) begin
        env.note($sformatf("three-access test: core 4 released %0d cycles after the parked request was accepted",
                           int'(release_cycle - env.accept_of[tag_p])));
      end
      env.core_hold[0] = 0;
      settle("three-access test");
    end

    victim_late_acknowledges();
  endtask

  // Victims shared by cores 0 and 1, with core 1 answering late, so that they fill the BLT from its highest entry down
  task automatic victim_late_acknowledges();
    int line;
    int set;
    int victim;
    int tag_v;
    for (int k = 0; k < 18; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        line = make_line('h700 + w, 'hC0 + k);
        void'(push(OP_READ_SHARED, 0, line));
        void'(push(OP_READ_SHARED, 1, line));
      end
    end
    settle("lines shared by cores 0 and 1");
    env.core_hold[1] = 1;
    for (int k = 0; k < 18; k++) begin
      void'(push(OP_READ_SHARED, 2, make_line('h7F0, 'hC0 + k)));
      wait_probes(env.probes_total + 1, "back-invalidation of a shared line");
      cycles(12);
    end
    victim = -1;
    foreach (env.victim_entry_of[v]) begin
      if (set_of(v) == 'hC0 + 17) begin
        victim = v;
      end
    end
    if (victim < 0) begin
      env.fail("testbench: no victim in flight for set D1");
    end else begin
      tag_v = push(OP_READ_SHARED, 3, victim);
      cycles(60);
      if (env.request_first_output.exists(tag_v)) begin
        env.fail($sformatf("request for victim line %06h answered while core 1 still owed its acknowledge", victim));
      end
    end
    env.core_hold[1] = 0;
    settle("victims with a late acknowledge");
    expect_protocol_log();
  endtask

  // ---------------------------------------------------------------------------
  // Re-armed hold while its next replay is on the way, and traffic to other sets during the recovery
  // ---------------------------------------------------------------------------

  // Lines of other sets kept busy put the set hold in BLT entry k, and line X, busy on core 6, then takes entry 0
  // (entry 1 when k is 0). The rebuild writes an uncorrectable entry, so the hold's own request re-arms the recovery
  // while the hold still has a request on its list. Core 6 acknowledges X offset cycles after the last report, which
  // moves the replay of X's follower against the hold's next replay. While core 5 keeps the reports of the second
  // recovery, requests to other sets must still be accepted in every cycle.
  task automatic rearm_replay_case(int k, int offset, int set);
    int     busy_lines[$];
    int     busy_tags[$];
    int     stream_tags[$];
    int     tags[$];
    int     line_0;
    int     line_x;
    int     tag_w;
    int     tag_f;
    int     gaps;
    int     waited;
    longint recovered;
    longint rebuilt;
    string  what;
    what   = $sformatf("re-armed hold in entry %0d, X acknowledged %0d cycles after the rebuild", k, offset);
    line_0 = make_line('h600, set);
    line_x = make_line('h680, 'h30);
    void'(push(OP_READ_SHARED, 0, line_0));
    void'(push(OP_READ_SHARED, 6, line_x));
    for (int j = 0; j < k; j++) begin
      busy_lines.push_back(make_line('h700 + j, 'h50 + j));
      void'(push(OP_READ_SHARED, j == 0 ? 4 : 7, busy_lines[j]));
    end
    settle("preload of the re-armed hold");

    // Entries below k busy on cores 4 and 7, then the flipped entry and the hold in entry k
    env.core_hold[4] = 1;
    env.core_hold[7] = 1;
    foreach (busy_lines[j]) begin
      busy_tags.push_back(push(OP_READ_UNIQUE, 2, busy_lines[j]));
    end
    wait_probes(env.probes_total + k, "lines that move the hold");
    inject(set, 0, 32'h0000_0003 << (offset % 24));
    tag_w = push(OP_READ_SHARED, 1, line_0);
    wait_done(tag_w, "write of the flipped entry");
    expect_fired("entry that starts the hold");
    recovered = env.recover_probes;
    tags.push_back(push(OP_READ_SHARED, 2, make_line('h601, set)));
    wait_accepted(tags[0]);
    cycles(10);
    tags.push_back(push(OP_READ_SHARED, 3, make_line('h602, set)));
    wait_accepted(tags[1]);
    waited = 0;
    while (env.recover_probes == recovered && waited < 1000) begin
      @(cycle_done);
      waited++;
    end
    cycles(20);

    // Entry 0 freed for X, with a follower queued on X
    env.core_hold[4] = 0;
    if (k > 0) begin
      wait_done(busy_tags[0], "line in entry 0");
    end
    env.core_hold[5] = 1;
    env.core_hold[6] = 1;
    void'(push(OP_READ_UNIQUE, 5, line_x));
    tag_f = push(OP_EVICT, 3, line_x);
    wait_accepted(tag_f);
    wait_probes(env.probes_total + 1, "invalidation of X");
    inject(set, 3, 32'h0000_0003 << (offset % 24 + 7));

    // Core 7 answers its invalidations and its reports, core 6 acknowledges X after the rebuild
    rebuilt = env.rebuild_cycle;
    env.core_hold[7] = 0;
    waited = 0;
    while (env.rebuild_cycle == rebuilt && waited < 2000) begin
      @(cycle_done);
      waited++;
    end
    cycles(offset);
    env.release_core(6);
    while (env.recover_probes < recovered + 2 && waited < 4000) begin
      @(cycle_done);
      waited++;
    end
    if (env.recover_probes < recovered + 2) begin
      env.fail({what, ": no second RECOVER"});
    end
    wait_done(tag_f, "follower of X");
    env.core_hold[6] = 0;
    cycles(20);

    // Requests to 100 other sets while the second recovery waits for core 5
    env.accept_log.delete();
    env.log_accepts = 1;
    for (int i = 0; i < 100; i++) begin
      stream_tags.push_back(push(OP_READ_SHARED, i % CORES, make_line('h800, 'h80 + i)));
    end
    wait_done(stream_tags[99], "requests to other sets during a recovery");
    env.log_accepts = 0;
    if (!env.recovery_active || env.recovery_set != set) begin
      env.fail($sformatf("%s: set %02h no longer waited for its reports", what, set));
    end
    gaps = 0;
    for (int i = 1; i < env.accept_log.size(); i++) begin
      gaps += int'(env.accept_log[i] - env.accept_log[i-1]) - 1;
    end
    if (env.accept_log.size() != 100 || gaps != 0) begin
      env.fail($sformatf("%s: 100 requests to other sets took %0d cycles while set %02h waited for its reports", what,
                         env.accept_log.size() == 0 ? 0 : int'(env.accept_log[$] - env.accept_log[0]) + 1, set));
    end

    env.core_hold[5] = 0;
    settle("re-armed hold");
    expect_fired("rebuild write of the re-armed set");
    if (env.recover_probes != recovered + 2) begin
      env.fail($sformatf("%s: %0d RECOVER probes, expected 2", what, env.recover_probes - recovered));
    end
    foreach (tags[i]) begin
      if (!env.request_first_output.exists(tags[i]) || env.request_first_output[tags[i]] <= env.rebuild_cycle) begin
        env.fail($sformatf("%s: l2_tag %04h not answered after the second rebuild", what, tags[i]));
      end
    end
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h00FF_3F03);
    evict_all("evictions after the re-armed hold");
  endtask

  // Every offset with the hold in entry 12, then a few offsets with the hold in each other entry that a line can take
  task automatic test_rearm_replay();
    int          cases;
    int          offset_low;
    int          offset_high;
    logic [31:0] data;
    set_delays(1, 4);
    env.grant_ready_mode = READY_HIGH;
    env.probe_ready_mode = READY_HIGH;
    cases = 0;
    offset_low  = 5;
    offset_high = 9;
    void'($value$plusargs("offset_low=%d", offset_low));
    void'($value$plusargs("offset_high=%d", offset_high));
    for (int offset = 0; offset < 24; offset++) begin
      rearm_replay_case(12, offset, 'h10 + cases % 32);
      cases++;
    end
    for (int k = 0; k < 22; k++) begin
      for (int offset = offset_low; offset <= offset_high; offset++) begin
        if (k != 12) begin
          rearm_replay_case(k, offset, 'h10 + cases % 32);
          cases++;
        end
      end
    end
    ring.read(REG_UNCORRECTABLE_COUNT, data);
    if (data[15:0] != 2 * cases) begin
      env.fail($sformatf("UNCORRECTABLE_COUNT %0d after %0d re-armed holds, expected %0d", data[15:0], cases, 2 * cases));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Starvation: a read to a full set while requests to its other lines keep every way busy
  // ---------------------------------------------------------------------------

  bit stream_on   = 0;
  bit stream_busy = 0;

  // READ_UNIQUE to the eight lines in turn, each from the core after the last owner, so that every one invalidates
  task automatic set_stream(int lines[8], int gap);
    int count;
    count = 0;
    stream_busy = 1;
    while (stream_on) begin
      if (env.l2_queue.size() < 2) begin
        void'(push(OP_READ_UNIQUE, (count % WAYS + count / WAYS) % CORES, lines[count % WAYS], gap));
        count++;
      end
      @(cycle_done);
    end
    stream_busy = 0;
  endtask

  task automatic stop_stream();
    stream_on = 0;
    while (stream_busy) begin
      @(cycle_done);
    end
  endtask

  // The read M (and in odd rounds a second read right behind it) misses in a full set while every line of the
  // set has requests queued. M closes the set at DECIDE, so later requests to the set are held and the ways free
  // once the requests accepted before the close have ended. M must be granted after at most
  // 2 x (BLT_ENTRIES + 127) other transaction ends of its set, within 9 cycles of the last end that it waits for
  // when it is the only waiting read, and before every held request.
  task automatic test_starvation();
    int     lines[8];
    int     readers[$];
    int     waiting[$];
    int     set;
    int     limit;
    int     ends;
    int     waited;
    bit     granted;
    longint accept_m;
    longint ends_before;
    longint last_end;
    longint accepts[$];
    int     behind_m[longint];
    string  what;
    set_delays(8, 12);
    env.grant_ready_mode = READY_HIGH;
    env.probe_ready_mode = READY_HIGH;
    limit = 2 * (BLT_ENTRIES + 127);
    for (int round = 0; round < 8; round++) begin
      set  = 'hA0 + round;
      what = $sformatf("read to full set %02h, round %0d", set, round);
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = make_line('h900 + w, set);
        void'(push(OP_READ_SHARED, w, lines[w]));
      end
      settle("fill of the starved set");

      // Every line of the set busy with a queue, then M
      stream_on = 1;
      fork
        set_stream(lines, 0);
      join_none
      cycles(60 + 3 * round);
      readers.delete();
      waiting.delete();
      readers.push_back(push(round % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, round % CORES, make_line('h9F0, set)));
      if (round % 2 == 1) begin
        readers.push_back(push(OP_READ_SHARED, (round + 3) % CORES, make_line('h9F1, set)));
      end
      wait_accepted(readers[0]);
      accept_m = env.accept_of[readers[0]];
      while (env.cycle < accept_m + 3) begin
        @(cycle_done);
      end
      ends_before = env.transaction_ends[set];

      // Wait for the readers' grants, counting the other transaction ends of the set
      granted = 0;
      waited  = 0;
      while (!granted && waited < 20000) begin
        @(cycle_done);
        waited++;
        granted = 1;
        foreach (readers[i]) begin
          granted &= env.grant_cycle_of.exists(readers[i]);
        end
        ends = int'(env.transaction_ends[set] - ends_before);
        foreach (readers[i]) begin
          ends -= env.grant_cycle_of.exists(readers[i]);
        end
        if (!granted && ends > limit) begin
          env.fail($sformatf("%s: %0d other transactions of the set ended after the close, limit %0d, and the read still waits",
                             what, ends, limit));
          break;
        end
      end
      if (!granted && waited >= 20000) begin
        env.fail($sformatf("%s: no grant in %0d cycles", what, waited));
      end
      stop_stream();
      settle("starved set");

      if (granted) begin
        // Replays take MATCH ahead of the skid buffer, so M can reach DECIDE later than cycle 4. A request with
        // three others accepted between M and itself still reaches MATCH after that DECIDE and is held; one
        // with fewer may have joined a line list before the close.
        accepts.delete();
        behind_m.delete();
        foreach (env.accept_of[t]) begin
          if (env.accept_of[t] > accept_m) begin
            accepts.push_back(env.accept_of[t]);
          end
        end
        accepts.sort();
        foreach (accepts[i]) begin
          behind_m[accepts[i]] = i;
        end
        foreach (readers[i]) begin
          if (i == 0 || behind_m[env.accept_of[readers[i]]] < 3) begin
            waiting.push_back(readers[i]);
          end
        end
        $display("%s: reads waiting for a way %0d, granted after %0d other transaction ends of the set", what,
                 waiting.size(), ends);
        if (ends == 0) begin
          env.fail($sformatf("testbench: %s found a way at once, so its set was not kept busy", what));
        end

        // Held requests are granted after the reads that waited
        foreach (env.accept_of[t]) begin
          if (env.accept_of[t] > accept_m && behind_m[env.accept_of[t]] >= 3 && set_of(env.accept_line_of[t]) == set &&
              !(t inside {waiting})) begin
            foreach (waiting[i]) begin
              if (env.grant_cycle_of[t] <= env.grant_cycle_of[waiting[i]]) begin
                env.fail($sformatf("%s: l2_tag %04h, accepted %0d cycles and %0d requests after M, granted before the waiting read %04h",
                                   what, t, env.accept_of[t] - accept_m, behind_m[env.accept_of[t]], waiting[i]));
              end
            end
          end
        end

        // With M the only waiting read, its grant is valid within 10 cycles of the last end of a request that is not held
        if (waiting.size() == 1) begin
          last_end = -1;
          foreach (env.accept_of[t]) begin
            if (t != readers[0] && (env.accept_of[t] < accept_m || behind_m[env.accept_of[t]] < 3) &&
                set_of(env.accept_line_of[t]) == set &&
                env.grant_cycle_of[t] > last_end) begin
              last_end = env.grant_cycle_of[t];
            end
          end
          $display("%s: last end that it waited for at cycle t, grant valid in cycle t + %0d", what,
                   env.grant_valid_of[readers[0]] - last_end + 1);
          if (env.grant_valid_of[readers[0]] > last_end + 9) begin
            env.fail($sformatf("%s: grant valid in cycle t + %0d after the last end t that it waited for, at most t + 10",
                               what, env.grant_valid_of[readers[0]] - last_end + 1));
          end
        end
      end
      evict_all("evictions after the starved set");
    end
    busy_set_release();
    closed_hold_sweep();
    close_beside_recovery();
  endtask

  // Lines of other sets kept busy put M in BLT entry m, and M closes its full set, whose eight lines wait for
  // acknowledges of core 6. EVICTs of idle lines from M's cycle 4 on, Q_M (M's line), R (a new line), Q_1 (line 1)
  // and Q_2 (line 2) are then held. Core 6
  // answers for line 0, M takes its way, and the set opens. Q_M keeps M's line busy on core 1, so R finds no way and
  // closes the set again. Core 6 then answers for lines 1 and 2. R takes one of their ways, line 2 at the latest if
  // Q_1 was released before the close and keeps line 1 busy on core 7, and Q_2 stays held until R is granted.
  task automatic closed_hold_sweep();
    int     lines[8];
    int     fillers[$];
    int     filler_tags[$];
    int     held[$];
    int     tag_m;
    int     tag_r;
    int     tag_q;
    int     line_m;
    int     set;
    int     count_a;
    int     count_b;
    longint accept_m;
    string  what;
    set_delays(1, 4);
    for (int m = 0; m < 22; m++) begin
      set     = 'hC0 + m;
      what    = $sformatf("closed hold in entry %0d", m);
      count_a = m < 8 ? m : m - 8;
      count_b = m < 8 ? 8 - m : 0;
      line_m  = make_line('hB10, set);
      fillers.delete();
      filler_tags.delete();
      held.delete();
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = make_line('hB00 + w, set);
        void'(push(OP_READ_SHARED, 6, lines[w]));
      end
      for (int j = 0; j < count_a + count_b; j++) begin
        fillers.push_back(make_line('hB20 + j, 'h60 + j));
        void'(push(OP_READ_SHARED, j < count_a ? 4 : 5, fillers[j]));
      end
      settle("preload of the closed hold");

      // Fillers below the set's lines, then the eight lines busy on core 6, then the fillers from m up freed
      env.core_hold[1] = 1;
      env.core_hold[4] = 1;
      env.core_hold[5] = 1;
      env.core_hold[6] = 1;
      env.core_hold[7] = 1;
      foreach (fillers[j]) begin
        filler_tags.push_back(push(OP_READ_UNIQUE, 3, fillers[j]));
      end
      wait_probes(env.probes_total + fillers.size(), "fillers below the closed hold");
      foreach (lines[w]) begin
        void'(push(OP_READ_UNIQUE, 7, lines[w]));
      end
      wait_probes(env.probes_total + WAYS, "busy lines of the closed set");
      env.core_hold[5] = 0;
      for (int j = count_a; j < fillers.size(); j++) begin
        wait_done(filler_tags[j], "filler above the closed hold");
      end

      // M closes the set in its cycle 4, so EVICTs of idle lines accepted from then on are held
      tag_m = push(OP_READ_SHARED, 1, line_m);
      for (int k = 4; k < 10; k++) begin
        held.push_back(push(OP_EVICT, k % CORES, make_line('hB30 + k, set), k == 4 ? 3 : 0));
      end
      wait_accepted(held[$]);
      accept_m = env.accept_of[tag_m];
      held.push_back(push(OP_READ_UNIQUE, 2, line_m));
      tag_r = push(OP_READ_SHARED, 3, make_line('hB11, set));
      held.push_back(tag_r);
      held.push_back(push(OP_READ_UNIQUE, 0, lines[1]));
      tag_q = push(OP_EVICT, 5, lines[2]);
      held.push_back(tag_q);
      wait_accepted(tag_q);
      cycles(30);
      if (env.request_first_output.exists(tag_m)) begin
        env.fail($sformatf("%s: M granted while every line of its set was busy", what));
      end

      // Line 0 ends and M takes its way, then R waits
      env.release_core(6);
      wait_done(tag_m, {what, ": M after line 0 ended"}, 500);
      cycles(100);
      if (env.request_first_output.exists(tag_r)) begin
        env.fail($sformatf("%s: R answered while every way of the set was busy", what));
      end

      // Lines 1 and 2 end, and R must take a way ahead of Q_2
      env.release_core(6);
      cycles(100);
      env.release_core(6);
      wait_done(tag_r, {what, ": R after line 2 ended"}, 500);
      env.core_hold[1] = 0;
      env.core_hold[4] = 0;
      env.core_hold[6] = 0;
      env.core_hold[7] = 0;
      settle("closed hold");
      foreach (held[i]) begin
        if (env.accept_of[held[i]] < accept_m + 4) begin
          env.fail($sformatf("testbench: %s: l2_tag %04h accepted %0d cycles after M, too early to be held", what,
                             held[i], env.accept_of[held[i]] - accept_m));
        end else if (env.grant_cycle_of[held[i]] <= env.grant_cycle_of[tag_m]) begin
          env.fail($sformatf("%s: held request l2_tag %04h granted before M", what, held[i]));
        end
      end
      if (env.grant_cycle_of[tag_q] <= env.grant_cycle_of[tag_r]) begin
        env.fail($sformatf("%s: Q_2, held behind R while R waited for a way, granted first", what));
      end
      evict_all("evictions after the closed hold");
    end
  endtask

  // M closes set S, and a read of set T accepted a few cycles later finds an uncorrectable entry. T must then be
  // recovered on its own: a RECOVER for T, and a later request to T held until T is rebuilt.
  task automatic close_beside_recovery();
    int     lines[8];
    int     line_t;
    int     set_s;
    int     set_t;
    int     tag_m;
    int     tag_t;
    int     tag_u;
    longint recovered;
    set_delays(1, 4);
    for (int spacing = 1; spacing <= 6; spacing++) begin
      set_s  = 'hE0 + spacing;
      set_t  = 'hE8 + spacing;
      line_t = make_line('hC00, set_t);
      void'(push(OP_READ_SHARED, 0, line_t));
      settle("line of the recovered set");
      inject(set_t, 0, 32'h0000_0003 << spacing);
      void'(push(OP_READ_SHARED, 1, line_t));
      settle("flipped entry of the recovered set");
      expect_fired("flipped entry of the recovered set");
      hold_lines(set_s, 'hC10, WAYS, lines);

      // M closes S, the read of T follows spacing cycles behind, and core 5 keeps T's reports
      env.core_hold[5] = 1;
      recovered = env.recover_probes;
      tag_m = push(OP_READ_SHARED, 2, make_line('hC20, set_s));
      tag_t = push(OP_READ_SHARED, 3, make_line('hC01, set_t), spacing - 1);
      wait_accepted(tag_t);
      if (env.accept_of[tag_t] - env.accept_of[tag_m] != spacing) begin
        env.note($sformatf("read of set %02h accepted %0d cycles after M, planned %0d", set_t,
                           env.accept_of[tag_t] - env.accept_of[tag_m], spacing));
      end
      wait_probes(env.probes_total + 1, "RECOVER beside a closed set");
      if (env.recover_probes != recovered + 1 || env.recover_sets[$] != set_t) begin
        env.fail($sformatf("set %02h closed, uncorrectable entry in set %02h: no RECOVER for set %02h", set_s, set_t,
                           set_t));
      end
      tag_u = push(OP_READ_SHARED, 4, make_line('hC02, set_t));
      wait_accepted(tag_u);
      cycles(60);
      env.core_hold[5] = 0;
      env.core_hold[7] = 0;
      settle("close beside a recovery");
      if (!env.request_first_output.exists(tag_u) || env.request_first_output[tag_u] <= env.rebuild_cycle) begin
        env.fail($sformatf("request to set %02h under recovery answered before its rebuild", set_t));
      end
      evict_all("evictions after the close beside a recovery");
    end
  endtask

  // Every line of a full set busy on an acknowledge of core 7, then M, then requests to the set that are held. When
  // core 7 answers, the eight transactions end one per cycle, and M's grant is valid within 9 cycles of the last.
  task automatic busy_set_release();
    int     lines[8];
    int     held_tags[$];
    int     tag_m;
    int     set;
    longint accept_m;
    longint last_end;
    set_delays(1, 4);
    for (int round = 0; round < 4; round++) begin
      set = 'hB0 + round;
      hold_lines(set, 'hA00, WAYS, lines);
      tag_m = push(OP_READ_SHARED, 1, make_line('hA10, set));
      wait_accepted(tag_m);
      accept_m = env.accept_of[tag_m];
      held_tags.delete();
      for (int i = 0; i < round; i++) begin
        held_tags.push_back(push(OP_READ_SHARED, 2 + i, lines[i], 4));
      end
      cycles(60);
      if (env.request_first_output.exists(tag_m)) begin
        env.fail($sformatf("set %02h: read granted while every way of its set was busy", set));
      end
      env.core_hold[7] = 0;
      settle("busy set released");
      last_end = -1;
      foreach (lines[w]) begin
        foreach (env.accept_of[t]) begin
          if (env.accept_line_of[t] == lines[w] && env.accept_of[t] <= accept_m + 3 && env.grant_cycle_of[t] > last_end) begin
            last_end = env.grant_cycle_of[t];
          end
        end
      end
      $display("set %02h: last end that the read waited for at cycle t, grant valid in cycle t + %0d", set,
               env.grant_valid_of[tag_m] - last_end + 1);
      if (env.grant_valid_of[tag_m] > last_end + 9) begin
        env.fail($sformatf("set %02h: grant valid in cycle t + %0d after the last end t that it waited for, at most t + 10",
                           set, env.grant_valid_of[tag_m] - last_end + 1));
      end
      foreach (held_tags[i]) begin
        if (env.accept_of[held_tags[i]] < accept_m + 4) begin
          env.fail($sformatf("testbench: set %02h: l2_tag %04h accepted %0d cycles after the read, too early to be held",
                             set, held_tags[i], env.accept_of[held_tags[i]] - accept_m));
        end else if (env.grant_cycle_of[held_tags[i]] <= env.grant_cycle_of[tag_m]) begin
          env.fail($sformatf("set %02h: held request l2_tag %04h granted before the read that waited for a way", set,
                             held_tags[i]));
        end
      end
      evict_all("evictions after the busy set");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tables: busy-line table full under grant back-pressure, every entry with a follower, pending table full
  // ---------------------------------------------------------------------------

  task automatic test_tables();
    int          lines[60];
    int          line_e;
    int          tag_m;
    int          tag_x;
    int          leaders;
    int          followers;
    longint      accepted;
    longint      accepted_before;
    longint      victims;
    longint      recoveries;
    logic [31:0] status;
    set_delays(1, 3);
    for (int k = 0; k < 60; k++) begin
      lines[k] = make_line('h600 + k, 'h10 + k);
      void'(push(OP_READ_SHARED, 1, lines[k]));
    end
    for (int w = 0; w < WAYS; w++) begin
      void'(push(OP_READ_SHARED, 2, make_line('h680 + w, 'hC0)));
    end
    settle("table preload");
    line_e = make_line('h700, 'hC1);
    inject('hC1, 0, 32'h0000_0011);
    void'(push(OP_READ_SHARED, 3, line_e));
    settle("flipped entry in set C1");
    expect_fired("set C1");

    // Fill the busy-line table: acknowledges and grants both held back, since a full grant queue alone stops intake
    env.grant_ready_mode = READY_LOW;
    env.core_hold[1]     = 1;
    accepted_before = env.accepted_total;
    for (int k = 0; k < 60; k++) begin
      void'(push(OP_READ_UNIQUE, 4, lines[k]));
    end
    wait_stall(150, accepted);
    leaders = int'(accepted - accepted_before);
    ring.read(REG_STATUS, status);
    $display("busy-line table: %0d lines accepted with acknowledges and grants held back; STATUS %08h", leaders, status);
    if (leaders < 19 || leaders > 42) begin
      env.fail($sformatf("%0d lines accepted before intake stopped, expected BLT_ENTRIES - 5 or more (24 to 40 entries)",
                         leaders));
    end

    // Free one entry at a time, so that a miss with eviction and a request that finds the flipped entry
    // enter with the table at its limit
    victims    = env.victims_total;
    recoveries = env.recover_probes;
    tag_m = push(OP_READ_SHARED, 5, make_line('h7FF, 'hC0));
    tag_x = push(OP_READ_SHARED, 6, line_e);
    for (int pulse = 0; pulse < 80 && (env.victims_total == victims || env.recover_probes == recoveries); pulse++) begin
      env.release_core(1);
      cycles(10);
      env.grant_ready_mode = READY_HIGH;
      cycles(1);
      env.grant_ready_mode = READY_LOW;
      cycles(20);
    end
    if (env.tag_queued(tag_x)) begin
      env.fail("the miss and the flipped-entry request were not accepted while entries were freed one at a time");
    end
    if (env.victims_total == victims) begin
      env.fail("miss with eviction sent no back-invalidation with the busy-line table at its limit");
    end
    if (env.recover_probes == recoveries) begin
      env.fail("uncorrectable entry found with the busy-line table at its limit led to no RECOVER");
    end
    cycles(200);
    env.core_hold[1]     = 0;
    env.grant_ready_mode = READY_HIGH;
    settle("busy-line table drain");

    // Every busy line with a queued follower
    env.core_hold[4] = 1;
    accepted_before = env.accepted_total;
    for (int k = 0; k < 60; k++) begin
      void'(push(OP_READ_SHARED, 5, lines[k]));
      void'(push(OP_READ_SHARED, 6, lines[k]));
    end
    wait_stall(150, accepted);
    leaders   = int'((accepted - accepted_before + 1) / 2);
    followers = int'((accepted - accepted_before) / 2);
    ring.read(REG_STATUS, status);
    $display("busy-line table with followers: %0d lines and %0d followers accepted; STATUS %08h", leaders, followers,
             status);

    // Up to the skid buffer's requests may not have reached the tables yet
    if (status[13:8] > leaders || status[23:16] > followers || status[13:8] < 19 ||
        leaders - status[13:8] + followers - status[23:16] > 4) begin
      env.fail($sformatf("STATUS shows %0d busy-line entries and %0d pending requests after %0d lines and %0d followers",
                         status[13:8], status[23:16], leaders, followers));
    end
    if (status[23:16] + 1 < status[13:8]) begin
      env.fail("busy lines without a queued follower although every line had one");
    end
    env.core_hold[4] = 0;
    settle("busy lines with followers");

    // Pending-request table full
    for (int k = 0; k < 18; k++) begin
      void'(push(OP_READ_UNIQUE, 7, lines[k]));
    end
    env.core_hold[4] = 1;
    wait_probes(env.probes_total + 18, "busy lines for the pending table");
    accepted_before = env.accepted_total;
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 18; k++) begin
        void'(push(rng.chance(50) ? OP_READ_UNIQUE : OP_READ_SHARED, round, lines[k]));
      end
    end
    wait_stall(150, accepted);
    followers = int'(accepted - accepted_before);
    ring.read(REG_STATUS, status);
    $display("pending table: %0d requests accepted behind busy lines; STATUS %08h", followers, status);
    if (status[23:16] != 128) begin
      env.fail($sformatf("STATUS shows %0d pending requests with the table full, expected 128", status[23:16]));
    end
    if (followers < 128 || followers > 132) begin
      env.fail($sformatf("%0d requests accepted behind busy lines, expected the 128 of the pending table", followers));
    end
    env.core_hold[4] = 0;
    settle("pending table drain");

    // Recovery with most of the table in use (18 lines busy, within the 19 that the smallest table allows),
    // so that the lines of the held set sit in high entries
    for (int k = 0; k < 14; k++) begin
      void'(push(OP_READ_SHARED, 1, make_line('h900 + k, 'h50 + k)));
    end
    for (int t = 1; t <= 4; t++) begin
      void'(push(OP_READ_SHARED, 3, make_line(t, 'hC8)));
    end
    settle("preload for the crowded recovery");
    env.core_hold[1] = 1;
    env.core_hold[3] = 1;
    for (int k = 0; k < 14; k++) begin
      void'(push(OP_READ_UNIQUE, 2, make_line('h900 + k, 'h50 + k)));
    end
    for (int t = 1; t <= 4; t++) begin
      void'(push(OP_READ_UNIQUE, 5, make_line(t, 'hC8)));
      void'(push(OP_READ_SHARED, 6, make_line(t, 'hC8)));
    end
    wait_probes(env.probes_total + 18, "crowded table");
    inject('hC8, 4, 32'h0000_0041);
    tag_m = push(OP_READ_SHARED, 7, make_line(5, 'hC8));
    wait_done(tag_m, "miss that writes the flipped entry");
    expect_fired("set C8");
    recoveries = env.recover_probes;
    tag_x = push(OP_READ_SHARED, 0, make_line(5, 'hC8));
    void'(push(OP_READ_UNIQUE, 4, make_line(2, 'hC8), 2));
    cycles(100);
    env.core_hold[3] = 0;
    wait_probes(env.probes_total + 1, "RECOVER of the crowded set");

    // Core 1 answers the RECOVER after its 14 acknowledges, so the rebuild meets those entries still busy
    cycles(20);
    env.core_hold[1] = 0;
    settle("crowded recovery");
    if (env.recover_probes != recoveries + 1 || env.request_first_output[tag_x] <= env.rebuild_cycle) begin
      env.fail("set C8 was not recovered before the request that found its flipped entry");
    end

    recovery_sweep();
  endtask

  // Recovery with the set hold in BLT entry k, victims of the released misses kept busy, and new requests to the set
  // arriving while the held ones are released
  task automatic recovery_sweep();
    int     lines[8];
    int     busy_lines[$];
    int     set;
    int     tag_w;
    longint recoveries;
    for (int k = 0; k < 20; k++) begin
      set = 'h80 + k;
      busy_lines.delete();
      for (int w = 0; w < WAYS; w++) begin
        lines[w] = make_line('hB00 + w, set);
        void'(push(OP_READ_SHARED, 4, lines[w]));
      end
      for (int j = 0; j < k; j++) begin
        busy_lines.push_back(make_line('hC00 + 32 * k + j, 'hA0 + j));
        void'(push(OP_READ_SHARED, 7, busy_lines[j]));
      end
      settle("preload of the recovery sweep");
      env.core_hold[7] = 1;
      foreach (busy_lines[j]) begin
        void'(push(OP_READ_UNIQUE, 6, busy_lines[j]));
      end
      wait_probes(env.probes_total + k, "busy lines of the recovery sweep");
      inject(set, 0, 32'h0000_0003 << (k % 30));
      tag_w = push(OP_READ_UNIQUE, 3, lines[0]);
      wait_done(tag_w, "write of the flipped entry");
      expect_fired("recovery sweep");

      // The first miss finds the entry and holds the set in the lowest free BLT entry
      recoveries = env.recover_probes;
      void'(push(OP_READ_SHARED, 2, make_line('hB10, set)));
      void'(push(OP_READ_SHARED, 2, make_line('hB11, set)));
      for (int w = 0; w < WAYS; w++) begin
        void'(push(OP_READ_SHARED, 5, lines[w]));
      end
      while (env.recover_probes == recoveries) begin
        @(cycle_done);
      end
      env.core_hold[7] = 0;
      while (env.core_probes[3].size() != 0 || env.core_probes[4].size() != 0) begin
        @(cycle_done);
      end
      env.core_hold[3] = 1;
      env.core_hold[4] = 1;
      while (env.recovery_active) begin
        @(cycle_done);
      end
      for (int w = 0; w < WAYS; w++) begin
        void'(push(OP_READ_UNIQUE, 6, lines[w]));
      end
      cycles(100);
      env.core_hold[3] = 0;
      env.core_hold[4] = 0;
      settle("recovery sweep");
      if (env.recover_probes != recoveries + 1) begin
        env.fail($sformatf("recovery sweep with %0d busy lines: %0d RECOVER probes, expected 1", k,
                           env.recover_probes - recoveries));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Protocol errors, registers and the ring
  // ---------------------------------------------------------------------------

  // A reply transferred distance cycles after a reserved opcode is examined in the cycle after its transfer. The
  // opcode is found in DECIDE, cycle 4 of the pipeline with cycle 0 ending at its transfer, and its error leaves
  // DECIDE registered, a cycle later. At distance 4 both errors therefore occur in one cycle, and the log must
  // then hold the opcode. The count advances by two at every distance.
  localparam int PAIR_DISTANCE = 4;

  // Count and log after a reply error of the given code and a reserved opcode, in the order that the reference
  // model takes for their distance
  task automatic check_error_pair(string what, int distance, int tag, int count_before, int reply_code);
    dir_model order;
    order = new();
    order.protocol_error_count = count_before;
    if (distance < PAIR_DISTANCE) begin
      order.log_protocol_error(reply_code);
      order.log_protocol_error(PERR_OPCODE);
    end else if (distance == PAIR_DISTANCE) begin
      order.log_protocol_errors(reply_code, 1);
    end else begin
      order.log_protocol_error(PERR_OPCODE);
      order.log_protocol_error(reply_code);
    end
    if (env.reply_last_transfer - env.accept_of[tag] != distance) begin
      env.fail($sformatf("testbench: %s: reply transferred %0d cycles after the reserved opcode, planned %0d", what,
                         env.reply_last_transfer - env.accept_of[tag], distance));
    end
    if (env.model.protocol_error_count != order.protocol_error_count) begin
      env.fail($sformatf("testbench: %s: scoreboard counts %0d protocol errors, the model %0d", what,
                         env.model.protocol_error_count, order.protocol_error_count));
    end

    // The scoreboard keeps both candidates for the last error, and the model's order picks one
    if (order.last_protocol_error != PERR_OPCODE && env.other_error_code != 0) begin
      env.last_error_code  = env.other_error_code;
      env.last_error_entry = env.other_error_entry;
      env.last_error_core  = env.other_error_core;
    end
    env.other_error_code = 0;
    if (env.last_error_code != order.last_protocol_error) begin
      env.fail($sformatf("testbench: %s: scoreboard logs code %0d, the model %0d", what, env.last_error_code,
                         order.last_protocol_error));
    end
    expect_protocol_log();
  endtask

  // A stray reply and a reserved opcode, the reply first at a negative distance
  task automatic error_pair(string what, int distance, logic [31:0] reply, int line);
    int tag;
    int count_before;
    int code;
    case (reply[4:3])
      REPLY_ACK:    code = PERR_IDLE_ACK;
      REPLY_REPORT: code = PERR_STRAY_REPORT;
      default:      code = PERR_REPLY_KIND;
    endcase
    cycles(1);
    count_before = env.model.protocol_error_count;
    if (distance < 0) begin
      env.reply_queue.push_back(reply);
      tag = push(OP_RESERVED, 6, line, -distance);
    end else begin
      tag = push(OP_RESERVED, 6, line);
      cycles(distance);
      env.reply_queue.push_back(reply);
    end
    settle(what);
    check_error_pair($sformatf("%s at distance %0d", what, distance), distance, tag, count_before, code);
  endtask

  task automatic test_protocol();
    int                line;
    int                line_f;
    int                line_g;
    int                tag_u;
    int                tag_x;
    int                count;
    dir_model          order;
    longint            recovered;
    logic [31:0]       reply;
    logic [31:0]       data;
    packet_t           packet;
    int                status;
    bit                answered;
    longint            first_cycle;

    // Registers after reset
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_CONTROL, 1, 1);
    expect_reg(REG_STATUS, 1, 32'h00FF_3F03);
    for (int address = REG_CORRECTED_COUNT; address <= REG_LAST_PROTOCOL_ERROR; address++) begin
      expect_reg(address, 0);
    end
    expect_reg(REG_INJECT_TARGET, 0);
    expect_reg(REG_INJECT_MASK, 0);
    expect_reg(REG_REQUEST_COUNT, 0);
    expect_reg('h0D, 0);
    expect_reg('h3F, 0);
    expect_reg('h7F, 0);
    ring.write('h0D, 32'hFFFF_FFFF);
    expect_reg('h0D, 0);

    // Read-only and read-write registers
    ring.write(REG_ID, 0);
    ring.write(REG_STATUS, 32'hFFFF_FFFF);
    ring.write(REG_REQUEST_COUNT, 32'h0001_2345);
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_STATUS, 1, 32'h00FF_3F03);
    expect_reg(REG_REQUEST_COUNT, 0);
    ring.write(REG_INJECT_MASK, 32'hA5A5_5A5A);
    expect_reg(REG_INJECT_MASK, 32'hA5A5_5A5A);
    ring.write(REG_INJECT_MASK, 32'h0000_0000);
    expect_reg(REG_INJECT_MASK, 0);
    ring.write(REG_INJECT_TARGET, 32'h0000_07FF);
    expect_reg(REG_INJECT_TARGET, 32'h0000_07FF, 32'h8000_07FF);
    ring.write(REG_INJECT_TARGET, 0);
    expect_reg(REG_INJECT_TARGET, 0, 32'h8000_07FF);
    ring.write(REG_CONTROL, 0);
    expect_reg(REG_CONTROL, 0, 1);
    ring.write(REG_CONTROL, 1);
    expect_reg(REG_CONTROL, 1, 1);

    // Reserved opcode, alone and behind a busy request to its line
    line = make_line('h800, 'h05);
    void'(push(OP_RESERVED, 3, line));
    settle("reserved opcode");
    expect_protocol_log();
    line = make_line('h801, 'h05);
    void'(push(OP_READ_SHARED, 1, line));
    settle("line for the ordered reserved opcode");
    env.core_hold[1] = 1;
    tag_u = push(OP_READ_UNIQUE, 2, line);
    tag_x = push(OP_RESERVED, 4, line);
    cycles(100);
    if (!done(tag_u) && done(tag_x)) begin
      env.fail("reserved opcode answered ahead of an older request to its line");
    end
    env.core_hold[1] = 0;
    settle("ordered reserved opcode");
    expect_protocol_log();

    // Replies that nothing waits for
    env.reply_queue.push_back(reply_word(5, REPLY_ACK, 3, 0, 0, 0));
    settle("stray acknowledge");
    expect_protocol_log();
    for (int e = 0; e < 64; e++) begin
      env.reply_queue.push_back(reply_word(e % CORES, REPLY_ACK, e, 0, 0, 0));
    end
    settle("stray acknowledges for every entry");
    expect_protocol_log();
    for (int e = 0; e < 64; e += 9) begin
      env.reply_queue.push_back(reply_word(e % CORES, REPLY_REPORT, e, e, STATE_EXCLUSIVE, e % 2));
    end
    settle("stray reports");
    expect_protocol_log();
    env.reply_queue.push_back(reply_word(2, REPLY_REPORT, 7, 'h55, STATE_SHARED, 1));
    settle("stray report");
    expect_protocol_log();
    env.reply_queue.push_back(reply_word(6, 2, 9, 0, 0, 0));
    settle("reply kind 2");
    expect_protocol_log();
    env.reply_queue.push_back(reply_word(1, 3, 12, 'h1234, 3, 1));
    settle("reply kind 3");
    expect_protocol_log();

    // Reply errors of each kind swept past a reserved opcode, through the cycle that they share
    for (int distance = -2; distance <= 7; distance++) begin
      case ((distance + 3) % 3)
        0:       reply = reply_word(distance + 3, REPLY_ACK, 20 + distance, 0, 0, 0);
        1:       reply = reply_word(distance + 3, REPLY_REPORT, 30 + distance, 'h77, STATE_SHARED, 1);
        default: reply = reply_word(distance + 3, 2 + (distance & 1), 40 + distance, 0, 0, 0);
      endcase
      error_pair("reply error and reserved opcode", distance, reply, make_line('h830 + distance, 'h06));
    end

    // Two pairs in consecutive cycles
    cycles(1);
    count = env.model.protocol_error_count;
    tag_u = push(OP_RESERVED, 1, make_line('h840, 'h06));
    tag_x = push(OP_RESERVED, 2, make_line('h841, 'h06));
    cycles(PAIR_DISTANCE);
    env.reply_queue.push_back(reply_word(3, REPLY_ACK, 50, 0, 0, 0));
    env.reply_queue.push_back(reply_word(4, 3, 51, 0, 0, 0));
    settle("two pairs in consecutive cycles");
    if (env.accept_of[tag_x] != env.accept_of[tag_u] + 1 ||
        env.reply_last_transfer != env.accept_of[tag_x] + PAIR_DISTANCE) begin
      env.fail($sformatf("testbench: reserved opcodes accepted at cycles %0d and %0d, last reply at cycle %0d",
                         env.accept_of[tag_u], env.accept_of[tag_x], env.reply_last_transfer));
    end
    order = new();
    order.protocol_error_count = count;
    order.log_protocol_errors(PERR_IDLE_ACK, 1);
    order.log_protocol_errors(PERR_REPLY_KIND, 1);
    env.other_error_code = 0;
    if (env.model.protocol_error_count != order.protocol_error_count ||
        env.last_error_code != order.last_protocol_error) begin
      env.fail("testbench: scoreboard and model differ on two pairs in consecutive cycles");
    end
    expect_protocol_log();

    // Conflicting reports (error 5) in the cycle of a reserved opcode. Core 6 answers the RECOVER last, with a report
    // that conflicts with the exclusive copy of core 0.
    line_f = make_line('h851, 'h44);
    line_g = make_line('h852, 'h44);
    void'(push(OP_READ_SHARED, 0, line_f));
    settle("fill way 0 of set 44");
    void'(push(OP_READ_SHARED, 1, line_g));
    settle("fill way 1 of set 44");
    inject('h44, 1, 32'h0000_0030);
    void'(push(OP_READ_SHARED, 2, line_g));
    settle("flip way 1 of set 44");
    expect_fired("set 44");
    env.core_extra_reports[6].push_back('{core: 6, tag: tag_of(line_f), state: STATE_SHARED});
    env.core_hold[6] = 1;
    recovered = env.recover_probes;
    void'(push(OP_READ_SHARED, 3, line_g));
    while (env.recover_probes == recovered || env.reply_queue.size() != 0 ||
           (env.recovery_last_mask & 'hBF) != 'hBF) begin
      @(cycle_done);
    end
    count = env.model.protocol_error_count;
    tag_x = push(OP_RESERVED, 5, make_line('h853, 'h45));
    cycles(PAIR_DISTANCE);
    env.release_core(6);
    settle("conflicting report and reserved opcode");
    env.core_hold[6] = 0;
    env.set_core_state(0, line_f, STATE_SHARED);
    env.tainted[line_f] = 1;
    check_error_pair("conflicting report and reserved opcode", PAIR_DISTANCE, tag_x, count, PERR_CONFLICT);
    void'(push(OP_READ_UNIQUE, 4, line_f));
    settle("line after the conflicting reports");

    // The counter stops at 0xFFFF, also when a pair arrives at 0xFFFE
    count = env.model.protocol_error_count;
    for (int i = count; i < 'hFFFE; i++) begin
      env.reply_queue.push_back(reply_word(i % CORES, REPLY_ACK, i % 64, 0, 0, 0));
    end
    settle("stray acknowledges up to 0xFFFE", 80000);
    expect_protocol_log();
    expect_reg(REG_PROTOCOL_ERROR_COUNT, 'hFFFE);
    for (int i = 0; i < 2; i++) begin
      error_pair("reply error and reserved opcode at the counter's limit", PAIR_DISTANCE,
                 reply_word(i, REPLY_ACK, 60 + i, 0, 0, 0), make_line('h860 + i, 'h06));
    end
    for (int i = 0; i < 4; i++) begin
      env.reply_queue.push_back(reply_word(i % CORES, REPLY_ACK, i, 0, 0, 0));
    end
    settle("stray acknowledges at the counter's limit");
    expect_protocol_log();
    expect_reg(REG_PROTOCOL_ERROR_COUNT, 'hFFFF);

    // Read-clear registers
    ring.write(REG_PROTOCOL_ERROR_COUNT, 32'h0000_0001);
    ring.write(REG_LAST_PROTOCOL_ERROR, 32'h8000_0000);
    env.model.protocol_error_count = 0;
    env.last_error_code = 0;
    expect_protocol_log();
    expect_reg(REG_LAST_PROTOCOL_ERROR, 0);
    expect_reg(REG_REQUEST_COUNT, env.model.request_count);

    // Packets of other nodes, back to back
    for (int i = 0; i < 24; i++) begin
      ring.foreign(ring.random_foreign(rng.range(2, 8), rng.chance(50)));
    end
    packet = ring.random_foreign(2, 0);
    packet.bytes[0] = 8'h01;
    ring.foreign(packet);
    packet.bytes[0] = 8'h7F;
    ring.foreign(packet);
    ring.idle_cycles(10);

    // A response waits while a long packet passes
    fork
      begin
        ring.transact(0, REG_ID, 0, status, data, answered);
      end
      begin
        ring.idle_cycles(3);
        ring.foreign(ring.random_foreign(30, 1));
      end
    join
    if (!answered || status != 0 || data != ID_VALUE) begin
      env.fail($sformatf("read of ID beside a long packet: answered %0d status %0d data %08h", answered, status, data));
    end
    ring.idle_cycles(10);

    // Bytes that arrive while the node sends its response are dropped
    fork
      begin
        ring.transact(0, REG_ID, 0, status, data, answered);
      end
      begin
        @(posedge clk_ring);
        #1.5;
        while (!(ring_out_valid && ring_out_data[7])) begin
          @(posedge clk_ring);
          #1.5;
        end
        packet = ring.random_foreign(2, 0);
        ring.foreign(packet, 1);
      end
    join
    ring.idle_cycles(10);
    if (!answered || data != ID_VALUE) begin
      env.fail("read of ID with a packet arriving during the response failed");
    end
    if (ring.dropped == 0) begin
      env.fail("a packet that arrived while the node sent its response was forwarded");
    end
  endtask

  // ---------------------------------------------------------------------------
  // rst_mem_n alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_reset_mem();
    int          status;
    bit          answered;
    logic [31:0] data;
    longint      ready_cycle;
    env.traffic_sets = '{'h05, 'h06, 'h40, 'h41, 'h42, 'h43};
    env.traffic_tags     = 10;
    env.traffic_rate     = 60;
    env.grant_ready_mode = READY_RANDOM;
    env.probe_ready_mode = READY_RANDOM;
    env.ready_chance     = 60;
    set_delays(1, 10);
    env.first_request_after_reset = 1;
    for (int round = 0; round < 3; round++) begin
      ring.write(REG_CONTROL, 0);
      ring.write(REG_INJECT_MASK, 32'h1234_5678);
      env.traffic_on = 1;
      cycles(1200 + rng.range(0, 300));
      fork
        begin
          mem_reset(round == 0 ? 320.0 : 1500.0 + rng.range(0, 400));
        end
        begin
          ring.idle_cycles(10);
          if (round != 0) begin
            ring.transact(0, REG_ID, 0, status, data, answered);
            if (!answered || status != 1) begin
              env.fail($sformatf("ring read during rst_mem_n: answered %0d status %0d, expected status 1",
                                 answered, status));
            end
          end
        end
      join
      ring.transact(0, REG_STATUS, 0, status, data, answered);
      if (answered && status == 0 && env.init_wait && data[0]) begin
        env.fail($sformatf("STATUS %08h during initialization shows it done", data));
      end
      wait_ready("rst_mem_n");
      ready_cycle = env.ready_rise_cycle;
      cycles(3);
      if (env.accepted_total == 0 || env.first_accept_cycle != ready_cycle + 1) begin
        env.fail($sformatf("request held during reset accepted at cycle %0d, ready rose at cycle %0d",
                           env.first_accept_cycle, ready_cycle));
      end
      env.first_accept_cycle = -1;
      cycles(600);
      env.traffic_on = 0;
      settle("traffic after rst_mem_n");
      expect_reg(REG_CONTROL, 1, 1);
      expect_reg(REG_INJECT_MASK, 0);
      expect_reg(REG_INJECT_TARGET, 0);
      expect_reg(REG_CORRECTED_COUNT, 0);
      expect_reg(REG_PROTOCOL_ERROR_COUNT, 0);
      expect_reg(REG_REQUEST_COUNT, env.model.request_count);
    end
    env.first_request_after_reset = 0;

    // Injection into the initialization write, armed over the ring right after the release. The walker writes set s
    // in cycle s of the initialization, so the target sets are reached well after the arming write has been made.
    for (int round = 0; round < 2; round++) begin
      int          set;
      int          way;
      real         release_time;
      logic [31:0] mask;
      set  = round == 0 ? 'hF8 : 'hFC;
      way  = round == 0 ? 5 : 2;
      mask = round == 0 ? 32'h0000_0008 : 32'h0000_0300;
      mem_reset(320.0);
      release_time = $realtime;
      ring.idle_cycles(4);
      ring.write(REG_INJECT_MASK, mask);
      ring.write(REG_INJECT_TARGET, 32'h8000_0000 | (way << 8) | set);
      if (ring.response_time > release_time + period_ns * (set - 16)) begin
        env.fail($sformatf("testbench: injection armed %0.1f ns after the release of rst_mem_n, too close to set %02h",
                           ring.response_time - release_time, set));
      end
      wait_ready("rst_mem_n before an injection into initialization");
      expect_fired($sformatf("initialization write of set %02h way %0d", set, way));
      if (round == 0) begin

        // One flipped bit, corrected and written back by a stray EVICT
        for (int i = 0; i < 2; i++) begin
          void'(push(OP_EVICT, 2, make_line('h123 + i, set)));
          settle("stray EVICT to the injected set");
        end
        expect_reg(REG_CORRECTED_COUNT, 1, 32'h0000_FFFF);
        expect_reg(REG_LAST_CORRECTED, 32'h8000_0000 | (way << 8) | set, 32'h8000_07FF);
        expect_reg(REG_UNCORRECTABLE_COUNT, 0);
      end else begin

        // Two flipped bits, so the first request recovers the set
        void'(push(OP_READ_SHARED, 3, make_line('h124, set)));
        settle("request to the injected set");
        expect_reg(REG_UNCORRECTABLE_COUNT, 1, 32'h0000_FFFF);
        expect_reg(REG_LAST_UNCORRECTABLE, 32'h8000_0000 | (way << 8) | set, 32'h8000_07FF);
        expect_reg(REG_RECOVERY_COUNT, 1, 32'h0000_FFFF);
        expect_reg(REG_CORRECTED_COUNT, 0);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // rst_ring_n alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_reset_ring();
    int          status;
    bit          answered;
    logic [31:0] data;
    packet_t           packet;
    env.traffic_sets = '{'h05, 'h06, 'h07, 'h50, 'h51};
    env.traffic_tags     = 10;
    env.traffic_rate     = 60;
    env.grant_ready_mode = READY_RANDOM;
    env.probe_ready_mode = READY_RANDOM;
    env.ready_chance     = 60;
    set_delays(1, 10);
    ring.write(REG_CONTROL, 0);
    ring.write(REG_INJECT_MASK, 32'hCAFE_F00D);
    env.reply_queue.push_back(reply_word(3, REPLY_ACK, 5, 0, 0, 0));
    env.traffic_on = 1;

    for (int round = 0; round < 6; round++) begin
      start_background();
      cycles(800 + rng.range(0, 200));
      stop_background();

      // Reset in the middle of a register access or a forwarded packet
      fork
        begin
          if (round % 2 == 0) begin
            ring.transact(0, REG_STATUS, 0, status, data, answered);
          end else begin
            ring.foreign(ring.random_foreign(8, 0), 1);
          end
        end
        begin
          #(ring_period_ns * rng.range(2, 9) + rng.range(0, 39));
          rst_ring_n = 0;
        end
      join
      while (ring.sending) begin
        @(posedge clk_ring);
      end

      // Nothing sent during the reset is taken or forwarded
      ring.idle_cycles(1);
      packet = ring.random_foreign(4, 0);
      ring.foreign(packet, 1, 0);
      ring.transact(0, REG_ID, 0, status, data, answered, 6, 1);
      if (answered) begin
        env.fail("a ring request sent during rst_ring_n was answered");
      end
      #(ring_period_ns * rng.range(0, 10) + rng.range(0, 39));
      rst_ring_n = 1;

      // The node samples ring_in again from the third clk_ring edge with rst_ring_n high. After the first edge
      // the sender drives the first byte at the second, so that the third samples it. Later rounds start later.
      ring.idle_cycles(1 + round);
      ring.transact(0, REG_INJECT_MASK, 0, status, data, answered, 60);
      if (!answered || status != 0 || data != 32'hCAFE_F00D) begin
        env.fail($sformatf("read of INJECT_MASK whose first byte is sampled at clk_ring edge %0d after the release of rst_ring_n: answered %0d status %0d data %08h, expected status 0 and CAFEF00D",
                           3 + round, answered, status, data));
        ring.idle_cycles(20);
      end
      expect_reg(REG_CONTROL, 0, 1);
      expect_protocol_log();
    end
    env.traffic_on = 0;
    settle("traffic across ring resets");
    ring.write(REG_CONTROL, 1);

    // Test mode. With scan_mode high the ring node takes its reset from the rst_ring_n pin past the synchronizer,
    // so it works while the pin is high, and forwards and answers nothing while the pin is low.
    scan_mode = 1;
    ring.idle_cycles(4);
    expect_reg(REG_INJECT_MASK, 32'hCAFE_F00D);
    for (int round = 0; round < 2; round++) begin
      real         reset_time;
      logic [31:0] value;
      value = rng.next();
      @(posedge clk_ring);
      #(10.0);
      reset_time = $realtime;
      rst_ring_n = 0;
      ring.idle_cycles(1);
      packet = ring.random_foreign(4, 0);
      ring.foreign(packet, 1, 0);
      ring.transact(0, REG_ID, 0, status, data, answered, 6, 1);
      if (answered) begin
        env.fail("a ring request sent during rst_ring_n with scan_mode high was answered");
      end
      while ($realtime < reset_time + 320.0) begin
        @(posedge clk_ring);
      end
      #(10.0);
      rst_ring_n = 1;
      ring.idle_cycles(3);
      ring.foreign(ring.random_foreign(5, round), 0);
      ring.idle_cycles(2);
      ring.write(REG_INJECT_MASK, value);
      expect_reg(REG_INJECT_MASK, value);
      expect_reg(REG_CONTROL, 1, 1);
    end
    ring.write(REG_INJECT_MASK, 32'hCAFE_F00D);
    scan_mode = 0;
    ring.idle_cycles(4);
    expect_reg(REG_INJECT_MASK, 32'hCAFE_F00D);
  endtask

  // ---------------------------------------------------------------------------
  // Both resets at the minimum length, alone and together, in each cycle of a ring write
  // ---------------------------------------------------------------------------

  task automatic test_reset_sweep();
    int          status;
    bit          answered;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    real         reset_time;
    real         last_byte_time;
    string       what;
    env.traffic_sets = '{'h05, 'h06, 'h30, 'h31, 'h32};
    env.traffic_tags     = 10;
    env.traffic_rate     = 40;
    env.grant_ready_mode = READY_RANDOM;
    env.probe_ready_mode = READY_RANDOM;
    env.ready_chance     = 70;
    set_delays(1, 8);
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset < 20; offset++) begin
        what      = $sformatf("%s reset at ring cycle %0d of a write", mode == 0 ? "ring" : mode == 1 ? "memory" : "both",
                              offset);
        old_value = rng.next();
        new_value = rng.next();
        env.traffic_on = 1;
        ring.write(REG_INJECT_MASK, old_value);
        expect_reg(REG_INJECT_MASK, old_value);
        fork
          begin
            ring.transact(1, REG_INJECT_MASK, new_value, status, data, answered, 60);
          end
          begin
            @(posedge clk_ring);
            #(1.0 + ring_period_ns * offset + rng.range(0, 38));
            reset_time = $realtime;
            case (mode)
              0: ring_reset(320.0);
              1: begin
                rst_mem_n = 0;
                #320.0;
                rst_mem_n = 1;
              end
              default: begin
                if (offset % 2 == 0) begin
                  rst_ring_n = 0;
                  #(rng.range(0, 20));
                  rst_mem_n = 0;
                end else begin
                  rst_mem_n = 0;
                  #(rng.range(0, 20));
                  rst_ring_n = 0;
                end
                #320.0;
                if (offset % 4 < 2) begin
                  rst_mem_n  = 1;
                  rst_ring_n = 1;
                end else begin
                  rst_ring_n = 1;
                  #(rng.range(0, 20));
                  rst_mem_n = 1;
                end
              end
            endcase
          end
        join
        env.traffic_on = 0;

        // Status rule for rst_mem_n alone. The access cannot be made before the last request byte is sampled, so
        // an earlier assertion must give status 1. The access is made before the response starts, so an assertion
        // three or more clk_ring cycles after that start must give status 0. Between the two either is correct.
        if (mode == 1) begin
          last_byte_time = ring.request_time - 1.0 + 6.0 * ring_period_ns;
          if (!answered) begin
            env.fail($sformatf("%s: no response, and only rst_mem_n was asserted", what));
          end else if (reset_time < last_byte_time - 1.0 && status != 1) begin
            env.fail($sformatf("%s: rst_mem_n asserted %0.1f ns before the last request byte was sampled, answered with status %0d",
                               what, last_byte_time - reset_time, status));
          end else if (reset_time >= ring.response_time + 3.0 * ring_period_ns && status != 0) begin
            env.fail($sformatf("%s: rst_mem_n asserted %0.1f ns after the response started, answered with status %0d",
                               what, reset_time - ring.response_time, status));
          end
        end
        env.note($sformatf("%s: answered %0d, status %0d", what, answered, status));
        ring.idle_cycles(4);
        if (mode != 0) begin
          wait_ready(what);
        end
        check_write_outcome(what, mode, status, answered, old_value, new_value);
        if (mode != 0) begin
          expect_reg(REG_CONTROL, 1, 1);
          expect_reg(REG_PROTOCOL_ERROR_COUNT, 0);
        end
      end
    end
    settle("traffic across the reset sweep");
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases from the counterexamples of the protocol models
  // ---------------------------------------------------------------------------

  // Fills a set with lines of core 7, then keeps the first count of them busy with invalidations that core 7 holds
  task automatic hold_lines(int set, int base, int count, output int lines[8]);
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line(base + w, set);
    end
    for (int w = 0; w < count; w++) begin
      void'(push(OP_READ_SHARED, 7, lines[w]));
    end
    settle("fill of the held lines");
    env.core_hold[7] = 1;
    for (int w = 0; w < count; w++) begin
      void'(push(OP_READ_UNIQUE, 6, lines[w]));
    end
    wait_probes(env.probes_total + count, "invalidations that keep the lines busy");
  endtask

  // Grants of one line in acceptance order, with the kinds given (-1: any)
  task automatic expect_grant_order(string what, int tags[$], int kinds[$]);
    longint last;
    last = -1;
    foreach (tags[i]) begin
      if (!env.grant_cycle_of.exists(tags[i])) begin
        env.fail($sformatf("%s: request %0d (l2_tag %04h) got no grant", what, i, tags[i]));
        return;
      end
      if (env.grant_cycle_of[tags[i]] <= last) begin
        env.fail($sformatf("%s: grant of request %0d (l2_tag %04h) at cycle %0d, not after the one before at cycle %0d",
                           what, i, tags[i], env.grant_cycle_of[tags[i]], last));
      end
      last = env.grant_cycle_of[tags[i]];
      if (i < kinds.size() && kinds[i] >= 0 && env.grant_kind_of[tags[i]] != kinds[i]) begin
        env.fail($sformatf("%s: request %0d got %s, expected %s", what, i, grant_name(env.grant_kind_of[tags[i]]),
                           grant_name(kinds[i])));
      end
    end
  endtask

  // A victim is chosen only after the grant that filled its way has been taken
  task automatic case_victim_after_fill();
    int     lines[8];
    int     tags[8];
    int     line_a;
    int     tag_a;
    int     tag_b;
    int     set;
    longint victims;

    // Every grant of the set held, A last; B can be decided only after a grant is taken
    set = 'hD0;
    env.grant_ready_mode = READY_LOW;
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line('hA00 + w, set);
      tags[w]  = push(OP_READ_SHARED, w == WAYS - 1 ? 0 : 2 + w % 5, lines[w]);
    end
    tag_b   = push(OP_READ_SHARED, 1, make_line('hA10, set));
    victims = env.victims_total;
    cycles(150);
    if (env.victims_total != victims) begin
      env.fail("back-invalidation sent while every grant of the set was held");
    end
    env.grant_ready_mode = READY_HIGH;
    wait_done(tag_b, "miss behind eight held fills");
    settle("victim after held fills");
    foreach (lines[w]) begin
      if (env.victim_cycle_of.exists(lines[w]) && env.victim_cycle_of[lines[w]] <= env.grant_cycle_of[tags[w]]) begin
        env.fail($sformatf("back-invalidation of line %06h at cycle %0d, its fill granted at cycle %0d", lines[w],
                           env.victim_cycle_of[lines[w]], env.grant_cycle_of[tags[w]]));
      end
    end

    // Seven lines busy on acknowledges and A busy on its held grant, so A is the only victim once its grant is taken
    set = 'hD1;
    hold_lines(set, 'hA20, WAYS - 1, lines);
    env.grant_ready_mode = READY_LOW;
    line_a = lines[WAYS - 1];
    tag_a  = push(OP_READ_SHARED, 0, line_a);
    tag_b  = push(OP_READ_SHARED, 1, make_line('hA30, set));
    wait_accepted(tag_b);
    victims = env.victims_total;
    cycles(100);
    if (env.victims_total != victims) begin
      env.fail("back-invalidation sent while every line of the set was busy");
    end
    env.grant_ready_mode = READY_HIGH;
    wait_done(tag_b, "miss that waits for the grant of A");
    if (!env.victim_cycle_of.exists(line_a)) begin
      env.fail("line A, the only line of the set that was not busy, was not the victim");
    end else if (env.victim_cycle_of[line_a] <= env.grant_cycle_of[tag_a] ||
                 env.grant_cycle_of[tag_b] <= env.grant_cycle_of[tag_a]) begin
      env.fail($sformatf("grant of A at cycle %0d, back-invalidation of A at %0d, grant of B at %0d",
                         env.grant_cycle_of[tag_a], env.victim_cycle_of[line_a], env.grant_cycle_of[tag_b]));
    end
    env.core_hold[7] = 0;
    settle("victim after the fill grant");
  endtask

  // A miss that waits for a way is granted before the requests queued behind it, over their spacing
  task automatic case_retry_follower();
    int lines[8];
    int tags[$];
    int line_x;
    int set;
    for (int step = 0; step < 8; step++) begin
      set = 'hD8 + step;
      hold_lines(set, 'hB00, WAYS, lines);
      env.grant_ready_mode = READY_LOW;
      line_x = make_line('hB10, set);
      tags.delete();
      tags.push_back(push(OP_READ_SHARED, 3, line_x));
      tags.push_back(push(OP_EVICT, 3, line_x, step % 4));
      tags.push_back(push(OP_READ_SHARED, 3, line_x, step / 4));
      wait_accepted(tags[2]);
      cycles(20);
      if (env.request_first_output.exists(tags[0])) begin
        env.fail("miss answered while every way of its set was busy");
      end
      env.grant_ready_mode = READY_HIGH;
      env.core_hold[7]     = 0;
      wait_done(tags[2], "retry with its followers");
      expect_grant_order($sformatf("retry with followers %0d and %0d cycles apart", step % 4, step / 4), tags,
                         '{GRANT_EXCLUSIVE, GRANT_EVICT_DONE, GRANT_EXCLUSIVE});
      settle("retry with its followers");
    end
  endtask

  // 130 requests to one line behind a held grant: the pending table fills and drains in order
  task automatic case_full_pending_line();
    int          tags[$];
    int          line;
    longint      accepted;
    longint      accepted_before;
    logic [31:0] status;
    line = make_line('hC00, 'hE0);
    accepted_before = env.accepted_total;
    env.grant_ready_mode = READY_LOW;
    tags.push_back(push(OP_READ_UNIQUE, 0, line));
    for (int i = 1; i < 130; i++) begin
      tags.push_back(push(i % 3 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, i % CORES, line));
    end
    wait_stall(150, accepted);
    ring.read(REG_STATUS, status);
    $display("one line: %0d of 130 requests accepted with its grant held; STATUS %08h", accepted - accepted_before,
             status);
    if (status[23:16] != 128) begin
      env.fail($sformatf("STATUS shows %0d pending requests behind one line, expected 128", status[23:16]));
    end
    env.grant_ready_mode = READY_HIGH;
    wait_done(tags[tags.size() - 1], "130 requests to one line", 20000);
    expect_grant_order("130 requests to one line", tags, '{});
    settle("130 requests to one line");
  endtask

  // A miss that waits for a way with the pending table full finds an uncorrectable entry when it retries
  task automatic case_park_full_table();
    int          lines[8];
    int          line_x;
    int          set;
    int          target;
    longint      accepted;
    longint      recoveries;
    logic [31:0] status;
    for (int step = 0; step < 4; step++) begin
      set = 'hE8 + step;
      hold_lines(set, 'hD00, WAYS, lines);
      env.grant_ready_mode = READY_LOW;
      line_x = make_line('hD10, set);
      void'(push(OP_READ_SHARED, 5, line_x));
      for (int i = 0; i < 140; i++) begin
        target = i % 3 == 0 ? line_x : lines[(i + step) % WAYS];
        void'(push(i % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, i % 6, target));
      end
      wait_stall(150, accepted);
      ring.read(REG_STATUS, status);
      $display("park with the pending table full, way %0d: STATUS %08h", 2 * step + 1, status);
      inject(set, 2 * step + 1, 32'h0000_0003 << (5 * step));
      recoveries = env.recover_probes;
      env.grant_ready_mode = READY_HIGH;
      env.core_hold[7]     = 0;
      settle("park with the pending table full");
      expect_fired("park with the pending table full");
      if (env.recover_probes == recoveries) begin
        env.fail($sformatf("no RECOVER for set %02h after an uncorrectable entry was written", set));
      end
    end
  endtask

  // A set hold found by B while a replay of A follows one cycle behind, with EVICT A swept behind B
  task automatic case_set_hold_overtaken();
    int tags[$];
    int busy_lines[$];
    int line_a;
    int line_b;
    int set;
    int index;
    index = 0;
    for (int offset = -2; offset <= 7; offset++) begin
      for (int spacing = 0; spacing <= 4; spacing++) begin
        set    = index;
        line_a = make_line('hE00, set);
        line_b = make_line('hE01, set);

        // Lines of other sets kept busy move A's BLT entry up by one in each run
        busy_lines.delete();
        for (int j = 0; j < index % 16; j++) begin
          busy_lines.push_back(make_line('h2000 + 16 * index + j, 'h60 + j));
          void'(push(OP_READ_SHARED, 7, busy_lines[j]));
        end
        settle("lines that move the BLT entry of A");
        env.core_hold[7] = 1;
        foreach (busy_lines[j]) begin
          void'(push(OP_READ_UNIQUE, 6, busy_lines[j]));
        end
        wait_probes(env.probes_total + busy_lines.size(), "lines that move the BLT entry of A");
        inject(set, 0, 32'h0000_0003 << (index % 30));
        env.grant_ready_mode = READY_LOW;
        tags.delete();
        tags.push_back(push(OP_READ_SHARED, 0, line_a));
        while (!env.previous.l2_grant_valid) begin
          @(cycle_done);
        end
        tags.push_back(push(OP_READ_SHARED, 1, line_a));
        wait_accepted(tags[1]);
        cycles(5);

        // B is accepted offset cycles after the grant of A is taken, EVICT A spacing cycles after B
        void'(push(OP_READ_SHARED, 2, line_b, 4 + offset));
        tags.push_back(push(OP_EVICT, 0, line_a, spacing));
        cycles(4);
        env.grant_ready_mode = READY_HIGH;
        cycles(1);
        env.grant_ready_mode = READY_LOW;
        wait_accepted(tags[2]);
        cycles(30);
        env.grant_ready_mode = READY_HIGH;
        env.core_hold[7]     = 0;
        settle("set hold overtaken");
        expect_fired("set hold overtaken");
        expect_grant_order($sformatf("line A with B %0d cycles after the grant and EVICT %0d after B", offset, spacing),
                           tags, '{GRANT_EXCLUSIVE, -1, GRANT_EVICT_DONE});
        index++;
      end
    end
  endtask

  task automatic test_model_cases();
    set_delays(1, 4);
    env.grant_ready_mode = READY_HIGH;
    env.probe_ready_mode = READY_HIGH;
    case_victim_after_fill();
    case_retry_follower();
    case_full_pending_line();
    case_park_full_table();
    case_set_hold_overtaken();
  endtask

  // ---------------------------------------------------------------------------
  // Set recovery: busy lines after a rebuild, a re-arm as the hold frees, and reports after a core's last
  // ---------------------------------------------------------------------------

  // Waits for the next RECOVER probe after the count given
  task automatic wait_recover(int count, string what);
    int waited;
    waited = 0;
    while (env.recover_probes <= count && waited < 4000) begin
      @(cycle_done);
      waited++;
    end
    if (env.recover_probes <= count) begin
      env.fail({what, ": no RECOVER probe"});
    end
  endtask

  // A line with requests queued on it keeps its way protected after the rebuild moves it: V is reported first,
  // so the rebuild writes it into way 0, and the released miss F must take another victim while the probe link
  // is stopped. Requests of the set that arrive from the rebuild on keep the pending table's write port busy,
  // so the set hold's own request F replays ahead of R1 on V's list. R1 then gets SHARED from the entry shared
  // by cores 4 and 5.
  task automatic case_busy_line_rebuild(int set, int base);
    int lines[8];
    int tag_t;
    int tag_r1;
    int tag_r2;
    int tag_w;
    int tag_f;
    int held[$];
    int recovered;
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line(base + w, set);
      void'(push(OP_READ_UNIQUE, w, lines[w]));
      settle("fill of the set, one line a way");
    end

    // T downgrades core 4's V and waits; R1 and R2 queue on V
    env.core_hold[4] = 1;
    tag_t  = push(OP_READ_SHARED, 5, lines[4]);
    wait_probes(env.probes_total + 1, "downgrade of V");
    tag_r1 = push(OP_READ_SHARED, 6, lines[4]);
    tag_r2 = push(OP_READ_UNIQUE, 7, lines[4]);
    wait_accepted(tag_r2);

    // Way 2 written with two bits inverted
    inject(set, 2, 32'h2200_0000);
    tag_w = push(OP_READ_SHARED, 3, lines[2]);
    wait_done(tag_w, "write of the flipped way");
    expect_fired("write of the flipped way");
    cycles(20);

    // F finds the uncorrectable way and holds the set; three more requests join the hold
    recovered = env.recover_probes;
    tag_f = push(OP_READ_SHARED, 6, make_line(base + 'h10, set));
    for (int i = 1; i <= 3; i++) begin
      held.push_back(push(OP_READ_SHARED, i - 1, make_line(base + 'h10 + i, set)));
    end
    wait_accepted(held[2]);
    cycles(10);

    // Cores 4 and 5 report at once, the others 10 to 35 cycles later, so V is rebuilt into way 0
    for (int c = 0; c < CORES; c++) begin
      env.core_delay_min[c] = c == 4 || c == 5 ? 1 : 10;
      env.core_delay_max[c] = c == 4 || c == 5 ? 1 : 35;
    end
    env.core_hold[4] = 0;
    wait_done(tag_t, "downgrade of V acknowledged");
    wait_recover(recovered, "busy line moved by the rebuild");
    while (env.recovery_active) begin
      @(cycle_done);
    end
    env.probe_ready_mode = READY_LOW;
    for (int i = 0; i < 40; i++) begin
      void'(push(OP_READ_SHARED, 7, lines[7]));
    end
    cycles(150);
    if (!env.grant_cycle_of.exists(tag_r1)) begin
      env.fail("busy line moved by the rebuild: R1 was not granted while the probe link was stopped");
    end
    env.probe_ready_mode = READY_HIGH;
    set_delays(1, 4);
    settle("busy line moved by the rebuild");
    if (env.recover_probes != recovered + 1) begin
      env.fail($sformatf("busy line moved by the rebuild: %0d RECOVER probes, expected 1",
                         env.recover_probes - recovered));
    end
    evict_all("evictions after the busy line moved by the rebuild");
  endtask

  // A released request re-arms the set hold in the cycle in which the hold's list ends. The set holds seven
  // lines, so the rebuild leaves way 7 invalid. The held list is lead EVICTs of absent lines, which write nothing,
  // then W, a miss that takes way 7 and writes it with two bits inverted, then Z, the last. Line L keeps its own held list: P, whose downgrade the owner acknowledges when the test lets it, and X,
  // which replays once P is granted and is the first request after W to read the set. The acknowledge is swept
  // over the cycles around W, so that X re-arms the hold as Z leaves its list. Requests of the set that follow
  // W's grant must be held by the re-armed hold. The set must be recovered twice, and the directory must stay
  // exact. same_entry tells whether the second RECOVER names the entry of the first: X re-armed the hold that
  // was still in place, rather than starting a new hold on L's entry after the first had freed.
  task automatic case_rearm_at_release(int set, int base, int lead, int delay, output bit same_entry);
    int     lines[8];
    int     tags[$];
    int     tag_p;
    int     tag_x;
    int     recovered;
    int     uncorrectable;
    int     recoveries;
    int     first_entry;
    longint rebuilt;
    logic [31:0] count;
    string  what;
    what = $sformatf("re-arm with %0d requests ahead of W, X %0d cycles after the rebuild", lead, delay);
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line(base + w, set);
    end
    for (int w = 0; w < WAYS - 1; w++) begin
      void'(push(OP_READ_SHARED, 0, lines[w]));
      void'(push(OP_READ_SHARED, 2, lines[w]));
    end
    settle("fill of the re-armed set");
    ring.read(REG_UNCORRECTABLE_COUNT, count);
    uncorrectable = count[15:0];
    ring.read(REG_RECOVERY_COUNT, count);
    recoveries = count[15:0];

    // L busy with an invalidation that core 0 holds, P and X queued on L, then way 6 flipped
    env.core_hold[0] = 1;
    void'(push(OP_READ_UNIQUE, 5, lines[5]));
    wait_probes(env.probes_total + 1, "invalidation of L");
    tag_p = push(OP_READ_SHARED, 4, lines[5]);
    tag_x = push(OP_READ_SHARED, 5, lines[5]);
    wait_accepted(tag_x);
    inject(set, 6, 32'h0000_0180);
    wait_done(push(OP_READ_SHARED, 1, lines[6]), "write of the flipped way 6");
    expect_fired("flipped way 6");

    // The hold, its list, and a recovery whose reports core 1 holds back
    ring.write(REG_INJECT_MASK, 32'h0000_0C00);
    env.core_hold[1] = 1;
    recovered = env.recover_probes;
    tags.push_back(push(OP_READ_SHARED, 2, lines[0]));
    wait_accepted(tags[0]);
    cycles(10);
    for (int i = 0; i < lead; i++) begin
      tags.push_back(push(OP_EVICT, 4, make_line(base + 'h100 + i, set)));
    end
    tags.push_back(push(OP_READ_SHARED, 3, lines[7]));
    tags.push_back(push(OP_EVICT, 4, make_line(base + 'h200, set)));
    wait_accepted(tags[$]);
    env.core_hold[0] = 0;
    wait_recover(recovered, what);
    first_entry = env.recovery_entry;
    cycles(10);
    env.core_hold[1] = 0;
    while (env.recovery_active) begin
      @(cycle_done);
    end
    rebuilt = env.cycle;
    env.core_hold[5] = 1;

    // Armed once the rebuild has written the set, before W's update; P's downgrade answered delay cycles after
    // the rebuild
    cycles(12);
    ring.write(REG_INJECT_TARGET, 32'h8000_0700 | set);
    while (env.cycle < rebuilt + delay) begin
      @(cycle_done);
    end
    env.core_hold[5] = 0;

    // Requests of the set from W's grant on, which the re-armed hold must hold
    wait_done(tags[$-1], "W");
    for (int i = 0; i < 6; i++) begin
      void'(push(OP_READ_SHARED, 6, lines[i]));
    end
    settle(what);
    expect_fired(what);
    if (env.recover_probes != recovered + 2) begin
      env.fail($sformatf("%s: %0d RECOVER probes, expected 2", what, env.recover_probes - recovered));
    end
    same_entry = env.recovery_entry == first_entry;
    expect_reg(REG_UNCORRECTABLE_COUNT, uncorrectable + 2, 32'h0000_FFFF);
    expect_reg(REG_RECOVERY_COUNT, recoveries + 2, 32'h0000_FFFF);
    evict_all("evictions after the re-arm");
  endtask

  // A REPORT after the core's last is dropped and logged as protocol error 2, and its tag gets no entry
  task automatic case_report_after_last(int set);
    int line_x;
    int tag_e;
    int tag_r;
    int recovered;
    line_x = make_line('h0F20, set);
    inject(set, 0, 32'h8000_2000);
    void'(push(OP_READ_UNIQUE, 1, line_x));
    settle("flipped entry of the report case");
    expect_fired("flipped entry of the report case");
    for (int c = 0; c < CORES; c++) begin
      env.core_hold[c] = c != 3;
    end
    recovered = env.recover_probes;
    tag_e = push(OP_EVICT, 1, line_x);
    wait_recover(recovered, "report after the last");
    cycles(20);
    env.send_reply(reply_word(3, REPLY_REPORT, env.recovery_entry, 'h4321, STATE_SHARED, 1));
    cycles(20);
    for (int c = 0; c < CORES; c++) begin
      env.core_hold[c] = 0;
    end
    settle("report after the last");
    expect_protocol_log();
    tag_r = push(OP_READ_SHARED, 5, make_line('h4321, set));
    wait_done(tag_r, "read of the tag of the late report");
    if (env.grant_kind_of.exists(tag_r) && env.grant_kind_of[tag_r] != GRANT_EXCLUSIVE) begin
      env.fail($sformatf("read of the tag of the late report got %s, expected EXCLUSIVE",
                         grant_name(env.grant_kind_of[tag_r])));
    end
    evict_all("evictions after the report case");
  endtask

  // A set hold re-armed while the read that closed the set still runs its transaction on the hold entry. Set S
  // holds line i in way i, exclusive by core i, and every line has a read from another core whose downgrade
  // waits. Q queues on line j, R waits for a way and closes S, so that R's entry is the hold. Line w's grant
  // lets R take way w, whose write stores an uncorrectable entry; line j's grant then replays Q, which finds it
  // and re-arms the hold. R's grant must not free the hold, so the three reads of S that follow are held until
  // the rebuild, and S is recovered once.
  task automatic case_rearm_during_transaction(int set, int base, int w, int j);
    int          lines[8];
    int          tag_q;
    int          tag_r;
    int          recovered;
    int          uncorrectable;
    int          recoveries;
    logic [31:0] count;
    for (int i = 0; i < WAYS; i++) begin
      lines[i] = make_line(base + i, set);
      void'(push(OP_READ_UNIQUE, i, lines[i]));
      settle("fill of the set, line i in way i");
    end
    ring.read(REG_UNCORRECTABLE_COUNT, count);
    uncorrectable = count[15:0];
    ring.read(REG_RECOVERY_COUNT, count);
    recoveries = count[15:0];
    recovered = env.recover_probes;

    // Every line downgraded and waiting, Q behind line j, R closing the set
    for (int c = 0; c < CORES; c++) begin
      env.core_hold[c] = 1;
    end
    for (int i = 0; i < WAYS; i++) begin
      void'(push(OP_READ_SHARED, (i + 1) % CORES, lines[i]));
    end
    wait_probes(env.probes_total + WAYS, "downgrades of the set");
    tag_q = push(OP_READ_SHARED, (j + 2) % CORES, lines[j]);
    wait_accepted(tag_q);
    cycles(20);
    tag_r = push(OP_READ_SHARED, 6, make_line(base + 'h10, set));
    wait_accepted(tag_r);
    cycles(20);
    inject(set, w, 32'h0000_0300);

    // Line w's grant, then line j's, one transfer each
    env.grant_ready_mode = READY_LOW;
    env.core_hold[w] = 0;
    cycles(10);
    env.core_hold[j] = 0;
    cycles(10);
    env.grant_ready_mode = READY_HIGH;
    cycles(1);
    env.grant_ready_mode = READY_LOW;
    cycles(20);
    env.grant_ready_mode = READY_HIGH;
    cycles(1);
    env.grant_ready_mode = READY_LOW;
    cycles(30);
    env.grant_ready_mode = READY_HIGH;
    wait_done(tag_r, "grant of the read that closed the set");
    cycles(5);
    for (int i = 0; i < 3; i++) begin
      void'(push(OP_READ_SHARED, 2 * i + 1, make_line(base + 'h20 + i, set)));
    end
    cycles(40);
    for (int c = 0; c < CORES; c++) begin
      env.core_hold[c] = 0;
    end
    settle("re-arm during the closing read's transaction");
    expect_fired("re-arm during the closing read's transaction");
    if (env.recover_probes != recovered + 1) begin
      env.fail($sformatf("re-arm during the closing read's transaction: %0d RECOVER probes, expected 1",
                         env.recover_probes - recovered));
    end
    expect_reg(REG_UNCORRECTABLE_COUNT, uncorrectable + 1, 32'h0000_FFFF);
    expect_reg(REG_RECOVERY_COUNT, recoveries + 1, 32'h0000_FFFF);
    evict_all("evictions after the re-arm during the closing read's transaction");
  endtask

  task automatic test_recovery_cases();
    set_delays(1, 4);
    env.grant_ready_mode = READY_HIGH;
    env.probe_ready_mode = READY_HIGH;
    case_busy_line_rebuild('h5A, 'h3100);
    case_report_after_last('h6B);
    case_rearm_during_transaction('hB5, 'h3300, 0, 3);
    case_rearm_during_transaction('hC6, 'h3400, 5, 2);
    // The sweep must reach both sides of the hold's release, so that, with X one cycle later at each step, one
    // of its delays re-arms the hold in the cycle in which it frees: some delays re-arm the first hold, and a
    // later one starts a new hold
    // (+rearm_sweep_start moves the sweep, for the check's bad input)
    begin
      bit same_entry;
      int re_armed;
      int new_hold;
      int start;
      start    = 502;
      re_armed = 0;
      new_hold = 0;
      void'($value$plusargs("rearm_sweep_start=%d", start));
      for (int delay = start; delay < start + 12; delay++) begin
        case_rearm_at_release('h70 + delay - start, 'h3200 + 16 * (delay - start), 99, delay, same_entry);
        if (same_entry) begin
          re_armed++;
          $display("re-arm sweep: delay %0d, second RECOVER on the first hold's entry", delay);
        end else begin
          if (re_armed > 0) begin
            new_hold++;
          end
          $display("re-arm sweep: delay %0d, second RECOVER on another entry", delay);
        end
      end
      if (re_armed == 0 || new_hold == 0) begin
        env.fail($sformatf("re-arm sweep: %0d delays re-armed the first hold and %0d later ones started a new hold; the sweep must reach both sides of the hold's release",
                           re_armed, new_hold));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Throughput with a random share of probed requests
  // ---------------------------------------------------------------------------

  // 1000 requests to 1000 lines, each held exclusive by one core; a random share percent of them from another
  // core, so that they probe the owner, which acknowledges in the next cycle
  task automatic probe_mix_window(int share, int round);
    int     lines[$];
    int     owners[$];
    int     tags[$];
    int     core;
    int     op;
    int     cycles_used;
    int     probed;
    for (int i = 0; i < 1000; i++) begin
      lines.push_back(make_line('h4000 + 'h400 * round + i / SETS, i % SETS));
      owners.push_back(rng.range(0, CORES - 1));
      void'(push(OP_READ_UNIQUE, owners[i], lines[i]));
    end
    settle("probe mix preload");

    set_delays(1, 1);
    env.accept_log.delete();
    env.log_accepts = 1;
    probed = 0;
    for (int i = 0; i < 1000; i++) begin
      if (rng.chance(share)) begin
        core = (owners[i] + rng.range(1, CORES - 1)) % CORES;
        op   = rng.chance(50) ? OP_READ_SHARED : OP_READ_UNIQUE;
        probed++;
      end else begin
        core = owners[i];
        op   = OP_READ_SHARED;
      end
      tags.push_back(push(op, core, lines[i]));
    end
    settle("probe mix window");
    env.log_accepts = 0;
    cycles_used = env.accept_log.size() == 0 ? 0 : int'(env.accept_log[$] - env.accept_log[0]) + 1;
    $display("probe mix, %0d of 1000 requests probed: accepted in %0d cycles", probed, cycles_used);
    if (env.accept_log.size() != 1000 || cycles_used != 1000) begin
      env.fail($sformatf("probe mix with %0d of 1000 requests probed: %0d requests accepted in %0d cycles, goal 1000",
                         probed, env.accept_log.size(), cycles_used));
    end
    set_delays(1, 4);
    evict_all("probe mix evictions");
  endtask

  // 1000 requests to 1000 lines, line i in set i mod 256, each held exclusive by one core: the first probed of
  // them from another core (a READ_SHARED or a READ_UNIQUE, so that each sends a DOWNGRADE or an INVALIDATE to
  // the owner, which acknowledges in the next cycle), the rest READ_SHARED by their owners, with no probe. Every
  // ready is high, so the 1000 must be accepted in 1000 cycles however many of the first are probed.
  task automatic probe_head_window(int probed, int round);
    int lines[$];
    int owners[$];
    int core;
    int op;
    int cycles_used;
    for (int i = 0; i < 1000; i++) begin
      lines.push_back(make_line('h7000 + 'h400 * round + i / SETS, i % SETS));
      owners.push_back(rng.range(0, CORES - 1));
      void'(push(OP_READ_UNIQUE, owners[i], lines[i]));
    end
    settle("probed head preload");

    set_delays(1, 1);
    env.accept_log.delete();
    env.log_accepts = 1;
    for (int i = 0; i < 1000; i++) begin
      if (i < probed) begin
        core = (owners[i] + 1 + i % (CORES - 1)) % CORES;
        op   = i % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE;
      end else begin
        core = owners[i];
        op   = OP_READ_SHARED;
      end
      void'(push(op, core, lines[i]));
    end
    settle("probed head window");
    env.log_accepts = 0;
    cycles_used = env.accept_log.size() == 0 ? 0 : int'(env.accept_log[$] - env.accept_log[0]) + 1;
    $display("probed head, first %0d of 1000 requests probed: accepted in %0d cycles", probed, cycles_used);
    if (env.accept_log.size() != 1000 || cycles_used != 1000) begin
      env.fail($sformatf("probed head with the first %0d of 1000 requests probed: %0d requests accepted in %0d cycles, goal 1000",
                         probed, env.accept_log.size(), cycles_used));
    end
    set_delays(1, 4);
    evict_all("probed head evictions");
  endtask

  // Every line of the directory held exclusive by one core, then P, a probed read of one line whose owner holds
  // back its acknowledge while the grant port is stopped, and behind it a stream of owners' reads of the other
  // lines in rotation. Once the owner has acknowledged and the port is ready again, P's grant must leave within
  // the bound of the specification while the stream goes on at one request per cycle.
  task automatic grant_wait_stream();
    int     lines[$];
    int     owners[$];
    int     tag_p;
    int     last;
    longint ready_cycle;
    longint waited;
    for (int i = 0; i < SETS * WAYS; i++) begin
      lines.push_back(make_line('h6000 + i / SETS, i % SETS));
      owners.push_back((i + i / SETS) % CORES);
      void'(push(OP_READ_UNIQUE, owners[i], lines[i]));
    end
    settle("grant wait preload");

    set_delays(1, 1);
    env.grant_ready_mode = READY_LOW;
    env.core_hold[owners[0]] = 1;
    tag_p = push(OP_READ_SHARED, (owners[0] + 1) % CORES, lines[0]);
    for (int r = 0; r < 3000; r++) begin
      last = push(OP_READ_SHARED, owners[1 + r % (SETS * WAYS - 1)], lines[1 + r % (SETS * WAYS - 1)]);
    end
    wait_accepted(tag_p);
    cycles(40);
    env.core_hold[owners[0]] = 0;
    cycles(4);
    env.grant_ready_mode = READY_HIGH;
    ready_cycle = env.cycle;
    wait_done(tag_p, "grant of a probed read behind a stream", 6000);
    if (env.grant_cycle_of.exists(tag_p)) begin
      waited = env.grant_cycle_of[tag_p] - ready_cycle;
      $display("grant wait: P granted %0d cycles after the grant port was ready again", waited);
      if (waited > GRANT_WAIT_LIMIT) begin
        env.fail($sformatf("grant of a probed read behind a stream left %0d cycles after the grant port was ready, limit %0d",
                           waited, GRANT_WAIT_LIMIT));
      end
      if (done(last)) begin
        env.fail("grant wait: the stream ended before P's grant, so it did not test the wait");
      end
    end
    settle("grant wait stream");
    set_delays(1, 4);
    evict_all("grant wait evictions");
  endtask

  // Twelve busy lines B0 to B11, whose owners among cores 0 to 6 hold back their acknowledges, and line L, held
  // exclusive by core 7: T, a read of L whose DOWNGRADE core 7 holds back, and Q, a read of L queued behind T. 40
  // cycles later a stream of 100 reads of B0 to B11 in rotation is queued at one per cycle, and offset cycles
  // into it core 7 acknowledges. Q's replay waits at most the one cycle in which its macro is written, so its
  // grant must be valid by cycle t + 11, where T's grant is transferred at the edge that ends cycle t.
  task automatic replay_beside_stream(int offset, int round);
    int     blines[12];
    int     bowners[12];
    int     line_l;
    int     tag_t;
    int     tag_q;
    longint t;
    longint waited;
    for (int i = 0; i < 12; i++) begin
      blines[i]  = make_line('h7800 + round, i);
      bowners[i] = i % 7;
      void'(push(OP_READ_UNIQUE, bowners[i], blines[i]));
    end
    line_l = make_line('h7800 + round, 40);
    void'(push(OP_READ_UNIQUE, 7, line_l));
    settle("replay stream preload");

    set_delays(1, 1);
    for (int c = 0; c < CORES; c++) begin
      env.core_hold[c] = 1;
    end
    for (int i = 0; i < 12; i++) begin
      void'(push(OP_READ_SHARED, (bowners[i] + 1) % 7, blines[i]));
    end
    tag_t = push(OP_READ_SHARED, 0, line_l);
    tag_q = push(OP_READ_SHARED, 1, line_l);
    wait_accepted(tag_q);
    cycles(40);
    for (int r = 0; r < 100; r++) begin
      void'(push(OP_READ_SHARED, (bowners[r % 12] + 2) % 7, blines[r % 12]));
    end
    cycles(offset);
    env.core_hold[7] = 0;
    wait_done(tag_t, "replay stream: T");
    wait_done(tag_q, "replay stream: Q");
    if (env.grant_cycle_of.exists(tag_t) && env.grant_valid_of.exists(tag_q)) begin
      t      = env.grant_cycle_of[tag_t];
      waited = env.grant_valid_of[tag_q] - t;
      $display("replay beside a stream, acknowledge %0d cycles into it: Q's grant valid in cycle t + %0d", offset, waited);
      if (waited > 11) begin
        env.fail($sformatf("replay beside a stream, acknowledge %0d cycles into it: Q's grant valid in cycle t + %0d, limit t + 11",
                           offset, waited));
      end
    end
    for (int c = 0; c < CORES; c++) begin
      env.core_hold[c] = 0;
    end
    settle("replay stream");
    set_delays(1, 4);
    evict_all("replay stream evictions");
  endtask

  task automatic test_replay_stream();
    env.grant_ready_mode = READY_HIGH;
    env.probe_ready_mode = READY_HIGH;
    for (int offset = 20; offset < 28; offset++) begin
      replay_beside_stream(offset, offset - 20);
    end
  endtask

  task automatic test_probe_mix();
    int shares[7] = '{10, 20, 30, 50, 30, 50, 20};
    int heads[5]  = '{2, 4, 6, 8, 12};
    env.grant_ready_mode = READY_HIGH;
    env.probe_ready_mode = READY_HIGH;
    foreach (shares[i]) begin
      probe_mix_window(shares[i], i);
    end
    foreach (heads[i]) begin
      probe_head_window(heads[i], i);
    end
    grant_wait_stream();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  real   ring_offset      = 0.0;
  int    clock_generation = 0;
  string running_test     = "";

  // Watchdog time of each test
  function automatic real test_watchdog_us(string name);
    case (name)
      "workload":     return 400.0;
      "ecc":          return 600.0;
      "reset_sweep":  return 700.0;
      "protocol":     return 1000.0;
      "tables":       return 800.0;
      "model_cases":  return 1000.0;
      "rearm_replay": return 2000.0;
      "starvation":   return 600.0;
      "recovery_cases": return 1000.0;
      "probe_mix":    return 600.0;
      default:        return 300.0;
    endcase
  endfunction

  // Tests joined by "+" share one run
  function automatic void split_tests(string name, output string tests[$]);
    int start;
    start = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == "+") begin
        tests.push_back(name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    running_test = name;
    case (name)
      "workload":     test_workload();
      "random":       test_random();
      "ecc":          test_ecc();
      "conflicts":    test_conflicts();
      "tables":       test_tables();
      "protocol":     test_protocol();
      "reset_mem":    test_reset_mem();
      "reset_ring":   test_reset_ring();
      "reset_sweep":  test_reset_sweep();
      "model_cases":  test_model_cases();
      "rearm_replay": test_rearm_replay();
      "starvation":   test_starvation();
      "recovery_cases": test_recovery_cases();
      "probe_mix":    test_probe_mix();
      "replay_stream": test_replay_stream();
      default:        env.fail({"unknown test ", name});
    endcase
    final_checks();
    $display("test %s: %0d requests, %0d grants, %0d probes, %0d replies", name, env.accepted_total,
             env.grants_total, env.probes_total, env.replies_total);
  endtask

  // Scoreboard and random sources, all drawn from +seed
  function automatic void seed_run();
    env = new(seed * 1000 + 17);
    rng = new(seed * 7919 + 3);
    ring.seed(seed);
    ring_period_ns = 40.0 + rng.range(11, 97) / 1000.0;
    ring_offset    = rng.range(0, 39999) / 1000.0;
  endfunction

  // clk_ring: 40 ns with a slow drift against clk_mem and a random start. A new start stops the clocks of the last
  // one, so that each test of a run sees the clock phases of time zero.
  task automatic start_clocks();
    int generation;
    clock_generation++;
    generation = clock_generation;
    clk_mem    = 0;
    clk_ring   = 0;
    fork
      while (generation == clock_generation) begin
        #(period_ns / 2.0);
        if (generation == clock_generation) begin
          clk_mem = ~clk_mem;
        end
      end
      begin
        #(ring_offset);
        while (generation == clock_generation) begin
          #(ring_period_ns / 2.0);
          if (generation == clock_generation) begin
            clk_ring = ~clk_ring;
          end
        end
      end
    join_none
  endtask

  // Resets released in the order and at the lengths of power-on
  task automatic release_resets(string what);
    #(period_ns * 4);
    engine_on = 1;
    #(400.0 + rng.range(0, 40));
    rst_ring_n = 1;
    #(rng.range(0, 20));
    rst_mem_n = 1;
    ring.idle_cycles(3);
    ring.monitor_on = 1;
    wait_ready(what);
  endtask

  // A later test of a run starts as from power-on: both resets, the clocks from their first phase, a new
  // scoreboard and the same seeds. The reset is first asserted with the clocks running, and the engine stops a
  // cycle later, after the checks of the outputs in reset and the last step of the old scoreboard.
  task automatic restart(string name);
    int errors;
    rst_ring_n = 0;
    rst_mem_n  = 0;
    #(period_ns);
    engine_on = 0;
    #(period_ns);
    ring.restart();
    errors = env.errors;
    seed_run();
    env.errors = errors;
    start_clocks();
    release_resets({"reset before test ", name});
  endtask

  initial begin
    string tests[$];
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_tests(test_name, tests);
    watchdog_us = 0.0;
    foreach (tests[i]) begin
      watchdog_us += test_watchdog_us(tests[i]) + (i > 0 ? 10.0 : 0.0);
    end
    running_test = test_name;
    seed_run();
    start_clocks();

    // Both resets from time zero
    release_resets("power-on reset");

    foreach (tests[i]) begin
      if (i > 0) begin
        restart(tests[i]);
      end
      run_test(tests[i]);
    end

    $display("%0d ring responses, %0d packets forwarded", ring.answers, ring.passed);
    if (env.errors == 0 && ring.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d scoreboard and %0d ring errors", env.errors, ring.errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog, test %s did not finish in %0.0f us", running_test, watchdog_us);
    $finish;
  end

endmodule
