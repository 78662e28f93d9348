// ----------------------------------------------------------------------------
// dir_blt.sv  Busy-line table with one-cycle match
// ----------------------------------------------------------------------------

module dir_blt
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Match
  input  logic [LINE_WIDTH-1:0]  match_line,
  output logic [ENTRIES-1:0]     line_match,
  output logic [ENTRIES-1:0]     hold_match,
  output logic [ENTRIES-1:0]     victim,
  output logic [ENTRIES-1:0]     hold,
  output logic [ENTRIES-1:0]     hold_release,
  output logic [SLOT_WIDTH-1:0]  line_tail,
  output logic                   line_list_valid,
  output logic [SLOT_WIDTH-1:0]  hold_tail,
  output logic                   hold_list_valid,
  output logic [ENTRY_WIDTH-1:0] free_low,
  output logic [ENTRY_WIDTH-1:0] free_high,
  output logic [ENTRY_WIDTH:0]   free_count,
  output logic                   victim_taken,
  output logic [ENTRIES-1:0]     held,

  // Commands from MATCH
  input  logic                   alloc_valid,
  input  request_t               alloc_request,
  input  logic                   append_valid,
  input  logic [ENTRIES-1:0]     append_target,
  input  logic [SLOT_WIDTH-1:0]  append_slot,
  input  logic                   pop_valid,
  input  logic [ENTRY_WIDTH-1:0] pop_entry,
  input  logic [SLOT_WIDTH-1:0]  pop_next,
  input  logic                   admit_valid,
  input  logic [ENTRY_WIDTH-1:0] admit_entry,
  input  logic                   hold_self_valid,
  input  logic [ENTRY_WIDTH-1:0] hold_self_entry,
  input  logic                   replay_done_valid,
  input  logic [ENTRY_WIDTH-1:0] replay_done_entry,

  // Commands from DECIDE
  input  logic                   decide_valid,
  input  logic [ENTRY_WIDTH-1:0] decide_entry,
  input  logic                   decide_normal,
  input  logic                   decide_park,
  input  logic                   decide_retry,
  input  logic                   decide_hold,
  input  logic                   decide_wait,
  input  logic                   decide_block,
  input  logic                   decide_way_valid,
  input  logic [2:0]             decide_way,
  input  logic                   decide_grant_wait,
  input  logic                   grant_deferred,
  input  logic [ENTRY_WIDTH-1:0] grant_deferred_entry,
  input  logic [1:0]             decide_grant_kind,
  input  logic                   decide_grant_source,
  input  logic                   victim_valid,
  input  logic [LINE_WIDTH-1:0]  victim_line,
  input  logic [2:0]             victim_way,
  input  logic                   acks_valid,
  input  logic [ENTRY_WIDTH-1:0] acks_entry,
  input  logic [3:0]             acks_count,
  input  logic                   rehold_valid,
  input  logic                   set_hold_valid,
  input  logic [ENTRY_WIDTH-1:0] set_hold_entry,

  // Set marking for recovery
  input  logic [SET_WIDTH-1:0]   compare_set,
  input  logic [SET_WIDTH-1:0]   recovery_set,
  input  logic                   mark_held,
  input  logic                   release_held,
  output logic                   set_active,

  // Ways of the recovery set placed by the rebuild
  input  logic                   rebuild_clear,
  input  logic                   rebuild_valid,
  input  logic [TAG_WIDTH-1:0]   rebuild_tag,
  input  logic [2:0]             rebuild_way,

  // Replies and grants
  input  logic                   ack_valid,
  input  logic [ENTRY_WIDTH-1:0] ack_entry,
  output logic [ENTRIES-1:0]     waits_ack,
  output logic [ENTRIES-1:0]     grant_pending,
  input  logic                   grant_push_valid,
  input  logic [ENTRIES-1:0]     grant_push_select,
  input  logic                   transfer_valid,
  input  logic [ENTRY_WIDTH-1:0] transfer_entry,

  // Read port
  input  logic [ENTRIES-1:0]     read_select,
  output request_t               read_request,
  output logic [1:0]             read_grant_kind,
  output logic                   read_grant_source,

  // Replay selection
  output logic [ENTRIES-1:0]     replay_candidate,
  output logic [ENTRIES-1:0]     replay_self,
  output logic [ENTRIES-1:0]     head_ram,
  input  logic                   replay_select_valid,
  input  logic [ENTRIES-1:0]     replay_select,
  output logic [SLOT_WIDTH-1:0]  replay_head,

  // Busy ways of the CHECK set
  input  logic [SET_WIDTH-1:0]   scan_set,
  output logic [WAYS-1:0]        busy_ways
);

  // Entry state
  logic [ENTRIES-1:0]     busy;
  logic [ENTRIES-1:0]     is_hold;
  logic [ENTRIES-1:0]     is_victim;
  logic [ENTRIES-1:0]     decided;
  logic [ENTRIES-1:0]     grant_wait;
  logic [ENTRIES-1:0]     grant_ready;
  logic [ENTRIES-1:0]     replay_pending;
  logic [ENTRIES-1:0]     self_pending;
  logic [ENTRIES-1:0]     held_flag;
  logic [ENTRIES-1:0]     in_transit;
  logic [ENTRIES-1:0]     wait_end;
  // Both are clear whenever an entry is free, so allocations leave them
  logic [ENTRIES-1:0]     closed;
  logic [ENTRIES-1:0]     way_wait;
  logic [ENTRIES-1:0]     way_valid;
  logic [ENTRIES-1:0]     list_valid;
  logic [3:0]             acks       [ENTRIES];
  logic [2:0]             way        [ENTRIES];
  logic [1:0]             grant_kind [ENTRIES];
  logic [ENTRIES-1:0]     grant_source;
  logic [SLOT_WIDTH-1:0]  head       [ENTRIES];
  logic [SLOT_WIDTH-1:0]  tail       [ENTRIES];
  request_t               request    [ENTRIES];

  // Per-entry events
  logic [ENTRIES-1:0]     set_equal;
  logic [ENTRIES-1:0]     compare_equal;
  logic [ENTRIES-1:0]     recovery_equal;
  logic [ENTRIES-1:0]     rebuild_here;
  logic [ENTRIES-1:0]     rehold_here;
  logic [ENTRIES-1:0]     hold_kept;
  logic [ENTRIES-1:0]     scan_equal;
  logic [ENTRIES-1:0]     decide_member;
  logic [ENTRIES-1:0]     decide_select;
  logic                   opening;
  logic                   replay_done_q;
  logic [ENTRY_WIDTH-1:0] replay_done_entry_q;
  logic [ENTRIES-1:0]     low_first;
  logic [ENTRIES-1:0]     high_first;
  logic [ENTRIES-1:0]     alloc_here;
  logic [ENTRIES-1:0]     victim_here;
  logic [ENTRIES-1:0]     line_end;
  logic [ENTRIES-1:0]     victim_end;
  logic [ENTRIES-1:0]     hold_end;
  logic [ENTRIES-1:0]     freeing;
  logic [ENTRIES-1:0]     freeing_q;
  logic                   any_end;
  logic [ENTRY_WIDTH:0]   freed_count;
  logic [ENTRY_WIDTH:0]   free_count_q;
  logic                   victim_taken_q;
  logic [ENTRY_WIDTH:0]   free_base;

  // Address compare
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      set_equal[e]     = request[e].line[SET_WIDTH-1:0] == match_line[SET_WIDTH-1:0];
      line_match[e]    = busy[e] && !is_hold[e] && set_equal[e] && request[e].line[LINE_WIDTH-1:SET_WIDTH] == match_line[LINE_WIDTH-1:SET_WIDTH];
      hold_match[e]    = busy[e] && is_hold[e] && set_equal[e];
      compare_equal[e] = request[e].line[SET_WIDTH-1:0] == compare_set;
    end
  end

  // The recovery engine tests its set only while DECIDE does not mark, so
  // its own compares keep DECIDE's late mark strobe off the engine's state
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      recovery_equal[e] = request[e].line[SET_WIDTH-1:0] == recovery_set;
    end
  end

  // A rebuild write of a tag places the line of a busy entry of the set: a
  // line entry, or a set hold whose own request waits. Nothing of the set is
  // decided while it is rebuilt.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      rebuild_here[e] = rebuild_valid && busy[e] && !is_victim[e] && (!is_hold[e] || self_pending[e]) &&
                        recovery_equal[e] && request[e].line[LINE_WIDTH-1:SET_WIDTH] == rebuild_tag;
    end
  end

  assign victim       = is_victim;
  assign hold         = is_hold;
  assign hold_release = is_hold & ~closed;
  assign held         = held_flag;

  // List tails of the matching entries
  always_comb begin
    line_tail       = '0;
    line_list_valid = 1'b0;
    hold_tail       = '0;
    hold_list_valid = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      line_tail       = line_tail | (tail[e] & {SLOT_WIDTH{line_match[e]}});
      line_list_valid = line_list_valid | (line_match[e] && list_valid[e]);
      hold_tail       = hold_tail | (tail[e] & {SLOT_WIDTH{hold_match[e]}});
      hold_list_valid = hold_list_valid | (hold_match[e] && list_valid[e]);
    end
  end

  // Free entries, one-hot: the lowest for MATCH, the highest for DECIDE
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      low_first[e]  = !busy[e];
      high_first[e] = !busy[e];
      for (int lower = 0; lower < e; lower++) begin
        low_first[e] = low_first[e] && busy[lower];
      end
      for (int higher = e + 1; higher < ENTRIES; higher++) begin
        high_first[e] = high_first[e] && busy[higher];
      end
    end
  end

  always_comb begin
    free_low  = '0;
    free_high = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_low  = free_low | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{low_first[e]}});
      free_high = free_high | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{high_first[e]}});
    end
  end

  // Allocation targets
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_here[e]  = alloc_valid && low_first[e];
      victim_here[e] = victim_valid && high_first[e];
    end
  end

  // Transaction ends. A set hold that is held, or that DECIDE re-arms in
  // this cycle, stays whatever else would free it: a read that closed the
  // set may still run its transaction on the hold entry when a request of
  // the set re-arms it.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      rehold_here[e] = rehold_valid && set_hold_entry == ENTRY_WIDTH'(e);
      hold_kept[e]   = rehold_here[e] || (is_hold[e] && held_flag[e]);
      line_end[e]    = transfer_valid && transfer_entry == ENTRY_WIDTH'(e);
      victim_end[e]  = ack_valid && ack_entry == ENTRY_WIDTH'(e) && is_victim[e] && acks[e] == 4'd1;
      hold_end[e]    = busy[e] && is_hold[e] && !held_flag[e] && !closed[e] && !decided[e] && !in_transit[e] && !self_pending[e] && !list_valid[e] && !(append_valid && append_target[e]) && !rehold_here[e];
      freeing[e]     = (line_end[e] && !list_valid[e] && !(append_valid && append_target[e]) && !closed[e] && !hold_kept[e]) || victim_end[e] || hold_end[e];
    end
  end

  assign any_end = |line_end || |victim_end;

  // Reads waiting for a way. A set hold stays closed until the last read of
  // its set that waits for a way takes one. The entries of the DECIDE set are
  // those found in CHECK one cycle earlier, since a busy entry keeps its set.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      decide_select[e] = decide_valid && decide_entry == ENTRY_WIDTH'(e);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_member <= '0;
    end else begin
      decide_member <= scan_equal;
    end
  end

  assign opening = decide_normal && set_hold_valid && |(decide_select & way_wait) && !(|(way_wait & decide_member & ~decide_select));

  // An entry may replay again one cycle after its replay has left MATCH, so
  // that a request released from a set hold is decided before the next one
  // reaches MATCH. A released request that closes the set then keeps the
  // rest of the list held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_done_q       <= 1'b0;
      replay_done_entry_q <= '0;
    end else begin
      replay_done_q       <= replay_done_valid;
      replay_done_entry_q <= replay_done_entry;
    end
  end

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  decide_here;
    logic                  set_hold_here;
    logic                  admit_here;
    logic                  pop_here;
    logic                  append_here;
    logic                  ack_here;
    logic                  payload_load;
    logic                  payload_clk;
    request_t              payload;
    logic [2:0]            entry_way;
    logic [1:0]            entry_grant_kind;
    logic                  entry_grant_source;
    logic [SLOT_WIDTH-1:0] entry_head;
    logic [SLOT_WIDTH-1:0] entry_tail;

    assign decide_here   = decide_select[e];
    assign set_hold_here = set_hold_entry == ENTRY_WIDTH'(e);
    assign admit_here    = admit_valid && admit_entry == ENTRY_WIDTH'(e);
    assign pop_here      = pop_valid && pop_entry == ENTRY_WIDTH'(e);
    assign append_here   = append_valid && append_target[e];
    assign ack_here      = ack_valid && ack_entry == ENTRY_WIDTH'(e) && acks[e] != 4'd0;
    // A free entry's payload is never read, so the first free entries load
    // in every cycle and the late allocate strobes stay off the clock gate.
    assign payload_load  = low_first[e] || high_first[e] || admit_here;

    // Control flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[e]           <= 1'b0;
        is_hold[e]        <= 1'b0;
        is_victim[e]      <= 1'b0;
        decided[e]        <= 1'b0;
        grant_wait[e]     <= 1'b0;
        grant_ready[e]    <= 1'b0;
        replay_pending[e] <= 1'b0;
        self_pending[e]   <= 1'b0;
        held_flag[e]      <= 1'b0;
        in_transit[e]     <= 1'b0;
        wait_end[e]       <= 1'b0;
        closed[e]         <= 1'b0;
        way_wait[e]       <= 1'b0;
        way_valid[e]      <= 1'b0;
        list_valid[e]     <= 1'b0;
        acks[e]           <= 4'd0;
      end else begin

        // Allocation at MATCH
        if (alloc_here[e]) begin
          busy[e]           <= 1'b1;
          is_hold[e]        <= 1'b0;
          is_victim[e]      <= 1'b0;
          decided[e]        <= 1'b0;
          grant_wait[e]     <= 1'b0;
          grant_ready[e]    <= 1'b0;
          replay_pending[e] <= 1'b0;
          self_pending[e]   <= 1'b0;
          held_flag[e]      <= mark_held && alloc_request.line[SET_WIDTH-1:0] == compare_set;
          wait_end[e]       <= 1'b0;
          way_valid[e]      <= 1'b0;
          list_valid[e]     <= 1'b0;
          acks[e]           <= 4'd0;
        end

        // Victim allocation at DECIDE
        if (victim_here[e]) begin
          busy[e]           <= 1'b1;
          is_hold[e]        <= 1'b0;
          is_victim[e]      <= 1'b1;
          decided[e]        <= 1'b1;
          grant_wait[e]     <= 1'b0;
          grant_ready[e]    <= 1'b0;
          replay_pending[e] <= 1'b0;
          self_pending[e]   <= 1'b0;
          held_flag[e]      <= 1'b0;
          wait_end[e]       <= 1'b0;
          way_valid[e]      <= 1'b1;
          list_valid[e]     <= 1'b0;
          acks[e]           <= 4'd0;
        end

        // Replay admitted on its own line
        if (admit_here) begin
          decided[e]        <= 1'b0;
          replay_pending[e] <= 1'b0;
          self_pending[e]   <= 1'b0;
        end

        // Self request of a hold taken; its line's way is then guarded by
        // the request itself
        if (hold_self_valid && hold_self_entry == ENTRY_WIDTH'(e)) begin
          self_pending[e] <= 1'b0;
          way_valid[e]    <= 1'b0;
        end

        // List of the entry
        if (append_here) begin
          list_valid[e] <= 1'b1;
        end
        if (pop_here && head[e] == tail[e]) begin
          list_valid[e] <= 1'b0;
        end

        // A hold entry keeps no line once the transaction run on it has
        // ended. This comes ahead of DECIDE, which never decides an entry
        // whose transaction ends, to keep the late outcome last.
        if (line_end[e] && is_hold[e]) begin
          way_valid[e] <= 1'b0;
        end

        // DECIDE outcome
        if (decide_here) begin
          if (decide_normal) begin
            decided[e]     <= 1'b1;
            way_valid[e]   <= decide_way_valid;
            acks[e]        <= 4'd0;
            grant_wait[e]  <= decide_grant_wait;
            way_wait[e]    <= 1'b0;
          end
          if (decide_park || decide_retry) begin
            replay_pending[e] <= 1'b1;
            self_pending[e]   <= 1'b1;
          end
          if (decide_retry) begin
            way_valid[e] <= 1'b0;
            wait_end[e]  <= 1'b1;
          end
          if (decide_hold) begin
            is_hold[e]      <= 1'b1;
            self_pending[e] <= 1'b1;
            held_flag[e]    <= 1'b1;
            way_valid[e]    <= 1'b0;
          end
          if (decide_wait) begin
            way_wait[e] <= 1'b1;
          end
          if (decide_block) begin
            is_hold[e] <= 1'b1;
            closed[e]  <= 1'b1;
          end
        end
        if (rehold_valid && set_hold_here) begin
          held_flag[e] <= 1'b1;
        end

        // Set closed for reads that wait for a way
        if (decide_wait && set_hold_valid && set_hold_here) begin
          closed[e] <= 1'b1;
        end
        if (opening && set_hold_here) begin
          closed[e] <= 1'b0;
        end

        // Recovery marking
        if (mark_held && compare_equal[e] && busy[e] && !is_hold[e]) begin
          held_flag[e] <= 1'b1;
        end
        if (release_held && compare_equal[e] && busy[e]) begin
          held_flag[e] <= 1'b0;
        end

        // Ways placed by the rebuild
        if (rebuild_clear && recovery_equal[e]) begin
          way_valid[e] <= 1'b0;
        end
        if (rebuild_here[e]) begin
          way_valid[e] <= 1'b1;
        end

        // Acknowledges, loaded one cycle after DECIDE
        if (acks_valid && acks_entry == ENTRY_WIDTH'(e)) begin
          acks[e] <= acks_count;
        end
        // A grant that DECIDE deferred, marked one cycle after it
        if (grant_deferred && grant_deferred_entry == ENTRY_WIDTH'(e)) begin
          grant_ready[e] <= 1'b1;
        end
        if (ack_here) begin
          acks[e] <= acks[e] - 4'd1;
          if (acks[e] == 4'd1 && grant_wait[e]) begin
            grant_wait[e]  <= 1'b0;
            grant_ready[e] <= 1'b1;
          end
        end
        if (victim_end[e]) begin
          busy[e]      <= 1'b0;
          decided[e]   <= 1'b0;
          is_victim[e] <= 1'b0;
        end

        // Grant issue and transfer
        if (grant_push_valid && grant_push_select[e]) begin
          grant_ready[e] <= 1'b0;
        end
        if (line_end[e]) begin
          decided[e] <= 1'b0;
          if (list_valid[e] || append_here || closed[e] || hold_kept[e]) begin
            replay_pending[e] <= !is_hold[e];
            self_pending[e]   <= 1'b0;
          end else begin
            busy[e]    <= 1'b0;
            is_hold[e] <= 1'b0;
          end
        end
        if (hold_end[e]) begin
          busy[e]    <= 1'b0;
          is_hold[e] <= 1'b0;
        end

        // Replay tracking
        if (replay_select_valid && replay_select[e]) begin
          in_transit[e] <= 1'b1;
        end
        if (replay_done_q && replay_done_entry_q == ENTRY_WIDTH'(e)) begin
          in_transit[e] <= 1'b0;
        end
        if (any_end) begin
          wait_end[e] <= 1'b0;
        end
      end
    end

    // Way, grant and list pointers
    always_ff @(posedge clk) begin
      if (victim_here[e]) begin
        entry_way <= victim_way;
      end
      if (rebuild_here[e]) begin
        entry_way <= rebuild_way;
      end
      if (decide_here && decide_normal) begin
        entry_way          <= decide_way;
        entry_grant_kind   <= decide_grant_kind;
        entry_grant_source <= decide_grant_source;
      end
      if (append_here) begin
        entry_tail <= append_slot;
        if (!list_valid[e]) begin
          entry_head <= append_slot;
        end
      end
      if (pop_here) begin
        entry_head <= pop_next;
      end
    end

    assign way[e]          = entry_way;
    assign grant_kind[e]   = entry_grant_kind;
    assign grant_source[e] = entry_grant_source;
    assign head[e]         = entry_head;
    assign tail[e]         = entry_tail;

    // Request payload, loaded together
    dir_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (payload_load),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    // A victim goes to the highest free entry, which MATCH never takes,
    // because it allocates only while three or more entries are free. An
    // admit carries the replay request, which is then also the allocation
    // request.
    always_ff @(posedge payload_clk) begin
      if (high_first[e]) begin
        payload.line <= victim_line;
      end else begin
        payload <= alloc_request;
      end
    end

    assign request[e] = payload;

  end

  // Entries freed, counted one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeing_q      <= '0;
      victim_taken_q <= 1'b0;
    end else begin
      freeing_q      <= freeing;
      victim_taken_q <= victim_valid;
    end
  end

  always_comb begin
    freed_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      freed_count = freed_count + (ENTRY_WIDTH + 1)'(freeing_q[e]);
    end
  end

  // The late MATCH allocation only selects between two precomputed counts
  assign free_base = free_count_q - (ENTRY_WIDTH + 1)'(victim_taken_q) + freed_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count_q <= (ENTRY_WIDTH + 1)'(ENTRIES);
    end else if (alloc_valid) begin
      free_count_q <= free_base - (ENTRY_WIDTH + 1)'(1);
    end else begin
      free_count_q <= free_base;
    end
  end

  assign free_count   = free_count_q;
  assign victim_taken = victim_taken_q;

  // Replies and grants
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waits_ack[e]     = busy[e] && acks[e] != 4'd0;
      grant_pending[e] = grant_ready[e];
    end
  end

  // Read port, selected one-hot so that the arbiter's choice is not encoded
  // and decoded again
  always_comb begin
    read_request      = '0;
    read_grant_kind   = '0;
    read_grant_source = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_request      = read_request | (request[e] & {$bits(request_t){read_select[e]}});
      read_grant_kind   = read_grant_kind | (grant_kind[e] & {2{read_select[e]}});
      read_grant_source = read_grant_source | (grant_source[e] && read_select[e]);
    end
  end

  // Replay candidates. A closed hold replays only a waiting request of its
  // own, on its own entry, like a line entry, because a hold entry has a
  // replay pending only for such a request. An open hold releases nothing
  // while a request runs on its entry, since a released request for that
  // line would take a second entry.
  always_comb begin
    replay_head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      replay_candidate[e] = busy[e] && !held_flag[e] && !in_transit[e] && (hold_release[e] ? (self_pending[e] || list_valid[e]) && !decided[e] : replay_pending[e] && !wait_end[e]);
      replay_self[e]      = self_pending[e];
      head_ram[e]         = head[e][SLOT_WIDTH-1];
      replay_head         = replay_head | (head[e] & {SLOT_WIDTH{replay_select[e]}});
    end
  end

  // Busy ways and active lines of a set. A hold entry is decided only while
  // a read that closed its set runs its transaction on it, and recovery must
  // wait for that transaction like any other.
  always_comb begin
    busy_ways  = '0;
    set_active = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      scan_equal[e] = request[e].line[SET_WIDTH-1:0] == scan_set;
      if (busy[e] && way_valid[e] && scan_equal[e]) begin
        busy_ways[way[e]] = 1'b1;
      end
      if (busy[e] && decided[e] && recovery_equal[e]) begin
        set_active = 1'b1;
      end
    end
  end

endmodule
