// ----------------------------------------------------------------------------
// dir_decide.sv  DECIDE: outcome, victim, update, probe and grant
// ----------------------------------------------------------------------------

module dir_decide
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   correct_writeback,

  // Item and lane results
  input  stage_t                 stage_decide,
  input  lane_result_t           lane_result [WAYS],
  input  logic [WAYS-1:0]        busy_ways,

  // Requests behind
  input  logic                   check_is_request,
  input  logic [LINE_WIDTH-1:0]  check_line,
  input  logic                   read_is_request,
  input  logic [LINE_WIDTH-1:0]  read_line,
  input  logic                   match_candidate,
  input  logic [2:0]             match_select,
  input  logic [LINE_WIDTH-1:0]  match_lines [3],

  // Busy-line table
  input  logic [ENTRY_WIDTH-1:0] free_high,
  input  logic [ENTRIES-1:0]     held,
  input  logic [ENTRIES-1:0]     hold,
  input  logic                   hold_space,
  output logic                   decide_valid,
  output logic [ENTRY_WIDTH-1:0] decide_entry,
  output logic                   decide_normal,
  output logic                   decide_park,
  output logic                   decide_retry,
  output logic                   decide_hold,
  output logic                   decide_wait,
  output logic                   decide_block,
  output logic                   decide_way_valid,
  output logic [2:0]             decide_way,
  output logic                   decide_grant_wait,
  output logic [1:0]             decide_grant_kind,
  output logic                   decide_grant_source,
  output logic                   victim_valid,
  output logic [LINE_WIDTH-1:0]  victim_line,
  output logic [2:0]             victim_way,
  output logic                   rehold_valid,
  output logic                   set_hold_valid,
  output logic [ENTRY_WIDTH-1:0] set_hold_entry,
  output logic                   mark_valid,
  output logic [SET_WIDTH-1:0]   mark_set,
  output logic [ENTRY_WIDTH-1:0] mark_hold_entry,
  output logic                   closed_valid,
  output logic [SET_WIDTH-1:0]   closed_set,
  output logic [ENTRY_WIDTH-1:0] closed_entry,

  // OUT stage
  output update_t                update,
  output logic                   update_check_set,
  output logic                   out_probe_valid,
  output probe_t                 out_probe,
  output logic                   out_grant_valid,
  output grant_t                 out_grant,
  output logic                   acks_valid,
  output logic [ENTRY_WIDTH-1:0] acks_entry,
  output logic [3:0]             acks_count,
  output logic                   probe_release,
  output logic                   grant_release,
  input  logic                   grant_defer,
  output logic                   grant_deferred,
  output logic [ENTRY_WIDTH-1:0] grant_deferred_entry,

  // Events
  output logic                   corrected_event,
  output logic [SET_WIDTH-1:0]   corrected_set,
  output logic [2:0]             corrected_way,
  output logic                   uncorrectable_event,
  output logic [SET_WIDTH-1:0]   uncorrectable_set,
  output logic [2:0]             uncorrectable_way,
  output logic                   opcode_error,
  output logic [ENTRY_WIDTH-1:0] opcode_error_entry,
  output logic [2:0]             opcode_error_core
);

  request_t             request;
  logic [SET_WIDTH-1:0] set;
  logic [TAG_WIDTH-1:0] tag;
  logic [CORES-1:0]     core_bit;
  logic                 is_request;
  logic                 is_probe_item;
  logic                 is_write_item;

  lane_result_t         way_result [WAYS];
  logic [WAYS-1:0]      forwarded;
  logic                 update_hit;
  logic                 update_live;
  logic                 update_behind;
  logic                 update_owned;
  logic [WAYS-1:0]      lane_live;
  logic [WAYS-1:0]      lane_behind;
  logic [WAYS-1:0]      lane_owned;
  logic [2:0]           update_matches;
  logic [2:0]           lane_matches [WAYS];
  logic [WAYS-1:0]      owned_ways;
  logic [WAYS-1:0]      victim_first;
  logic [WAYS-1:0]      hit_first;
  logic [WAYS-1:0]      hit_ways;
  logic [WAYS-1:0]      valid_ways;
  logic [WAYS-1:0]      invalid_ways;
  logic [WAYS-1:0]      bad_ways;
  logic [WAYS-1:0]      corrected_ways;
  logic [WAYS-1:0]      behind_ways;
  logic [WAYS-1:0]      ahead_ways;
  logic [WAYS-1:0]      victim_ways;
  logic                 hit;
  logic [2:0]           hit_way;
  logic [2:0]           invalid_way;
  logic [2:0]           free_victim_way;
  logic [2:0]           corrected_first;
  logic [2:0]           bad_first;
  dir_entry_t           found;
  logic [CORES-1:0]     presence;
  logic                 present;
  logic                 exclusive;

  logic                 update_valid_q;
  logic [SET_WIDTH-1:0] update_set_q;
  logic [2:0]           update_way_q;
  dir_entry_t           update_entry_q;
  logic                 ahead_valid_q;
  logic [2:0]           ahead_way_q;
  logic                 same_set_q;

  logic                 hold_alive;
  logic                 closed_q;
  logic                 closed_ahead;
  logic [ENTRY_WIDTH-1:0] item_hold_entry;
  logic                 hold_held;
  logic                 park;
  logic                 any_bad;
  logic                 create;
  logic                 rehold;
  logic                 bad_retry;
  logic                 normal;
  logic                 way_retry;

  logic                 update_valid;
  logic [2:0]           update_way;
  dir_entry_t           update_entry;
  logic                 probe_valid;
  logic [3:0]           probe_kind;
  logic [CORES-1:0]     probe_mask;
  logic                 grant_now;
  logic                 grant_later;
  logic [1:0]           grant_kind;
  logic                 grant_source;
  logic                 take_way_valid;
  logic [2:0]           take_way;
  logic                 evict_victim;
  logic                 writeback;

  // Item fields
  assign request       = stage_decide.request;
  assign set           = request.line[SET_WIDTH-1:0];
  assign tag           = request.line[LINE_WIDTH-1:SET_WIDTH];
  assign core_bit      = CORES'(1) << request.core;
  assign is_request    = stage_decide.valid && stage_decide.kind == ITEM_REQUEST;
  assign is_probe_item = stage_decide.valid && stage_decide.kind == ITEM_RECOVER_PROBE;
  assign is_write_item = stage_decide.valid && stage_decide.kind == ITEM_REBUILD_WRITE;

  assign update = '{valid: update_valid_q, set: update_set_q, way: update_way_q, entry: update_entry_q};

  // Forward the update of the item one stage ahead
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      forwarded[w]  = update.valid && same_set_q && update.way == 3'(w);
      way_result[w] = lane_result[w];
      if (forwarded[w]) begin
        way_result[w].entry         = update.entry;
        way_result[w].corrected     = 1'b0;
        way_result[w].uncorrectable = 1'b0;
      end
    end
  end

  // The classes of the lane entries and of the forwarded update are found
  // side by side, and the forwarding select comes last, so that the tag
  // compares do not wait for it.
  assign update_live   = update.entry.state != STATE_INVALID;
  assign update_hit    = update_live && update.entry.tag == tag;
  assign update_owned  = |update.entry.presence;

  // The line at MATCH is compared with each of its three sources, and the
  // source select comes after the compare
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      update_matches[source] = match_lines[source] == {update.entry.tag, set};
      for (int w = 0; w < WAYS; w++) begin
        lane_matches[w][source] = match_lines[source] == {lane_result[w].entry.tag, set};
      end
    end
  end

  assign update_behind = (check_is_request && check_line == {update.entry.tag, set}) ||
                         (read_is_request && read_line == {update.entry.tag, set}) ||
                         (match_candidate && |(match_select & update_matches));

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lane_live[w]   = !lane_result[w].uncorrectable && lane_result[w].entry.state != STATE_INVALID;
      lane_owned[w]  = |lane_result[w].entry.presence;
      lane_behind[w] = (check_is_request && check_line == {lane_result[w].entry.tag, set}) ||
                       (read_is_request && read_line == {lane_result[w].entry.tag, set}) ||
                       (match_candidate && |(match_select & lane_matches[w]));
    end
  end

  // Way classes
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit_ways[w]       = forwarded[w] ? update_hit : lane_result[w].hit;
      bad_ways[w]       = !forwarded[w] && lane_result[w].uncorrectable;
      corrected_ways[w] = !forwarded[w] && lane_result[w].corrected;
      valid_ways[w]     = forwarded[w] ? update_live : lane_live[w];
      invalid_ways[w]   = forwarded[w] ? !update_live : !lane_result[w].uncorrectable && !lane_live[w];
      owned_ways[w]     = forwarded[w] ? update_owned : lane_owned[w];
    end
  end

  // Ways that hold the lines of the requests behind
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      behind_ways[w] = forwarded[w] ? update_live && update_behind : lane_live[w] && lane_behind[w];
    end
  end

  // Way taken by the item one stage ahead
  always_comb begin
    ahead_ways = '0;
    if (ahead_valid_q && same_set_q) begin
      ahead_ways[ahead_way_q] = 1'b1;
    end
  end

  assign victim_ways = valid_ways & ~busy_ways & ~behind_ways & ~ahead_ways;

  // Lowest hit and victim ways, one-hot, so that the entry found and the
  // victim's presence test need no encoded mux
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit_first[w]    = hit_ways[w];
      victim_first[w] = victim_ways[w];
      for (int lower = 0; lower < w; lower++) begin
        hit_first[w]    = hit_first[w] && !hit_ways[lower];
        victim_first[w] = victim_first[w] && !victim_ways[lower];
      end
    end
  end

  // The entry found is all zeros on a miss, where no outcome uses it
  always_comb begin
    found = '0;
    for (int w = 0; w < WAYS; w++) begin
      found = found | (way_result[w].entry & {$bits(dir_entry_t){hit_first[w]}});
    end
  end

  // Lowest way of each class
  always_comb begin
    hit_way         = '0;
    invalid_way     = '0;
    free_victim_way = '0;
    corrected_first = '0;
    bad_first       = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit_ways[w]) begin
        hit_way = 3'(w);
      end
      if (invalid_ways[w]) begin
        invalid_way = 3'(w);
      end
      if (victim_ways[w]) begin
        free_victim_way = 3'(w);
      end
      if (corrected_ways[w]) begin
        corrected_first = 3'(w);
      end
      if (bad_ways[w]) begin
        bad_first = 3'(w);
      end
    end
  end

  assign hit       = |hit_ways;
  assign presence  = found.presence;
  assign present   = |(presence & core_bit);
  assign exclusive = found.state == STATE_EXCLUSIVE;

  // Hold and recovery. A set closed by the item one stage ahead was not yet
  // in this item's match, so the item takes that hold here. Such a hold is
  // alive and not held, which keeps the table lookup off this term.
  assign closed_ahead    = closed_q && same_set_q;
  assign item_hold_entry = closed_ahead ? out_grant.entry : stage_decide.hold_entry;

  always_comb begin
    hold_alive = closed_ahead;
    hold_held  = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      hold_alive = hold_alive || (stage_decide.hold_hit && hold[e] && stage_decide.hold_entry == ENTRY_WIDTH'(e));
      hold_held  = hold_held || (!closed_ahead && held[e] && stage_decide.hold_entry == ENTRY_WIDTH'(e));
    end
  end

  assign any_bad    = |bad_ways;
  assign park       = is_request && (stage_decide.park || (hold_alive && hold_held));
  assign create     = is_request && !park && any_bad && !hold_alive && hold_space;
  assign rehold     = is_request && !park && any_bad && hold_alive && hold_space;
  assign bad_retry  = is_request && !park && any_bad && !hold_space;

  // Outcome table
  always_comb begin
    normal         = is_request && !park && !any_bad;
    way_retry      = 1'b0;
    update_valid   = 1'b0;
    update_way     = hit_way;
    update_entry   = found;
    probe_valid    = 1'b0;
    probe_kind     = PROBE_INVALIDATE;
    probe_mask     = presence;
    grant_now      = 1'b0;
    grant_later    = 1'b0;
    grant_kind     = GRANT_EVICT_DONE;
    grant_source   = 1'b0;
    take_way_valid = hit;
    take_way       = hit_way;
    evict_victim   = 1'b0;

    case (request.opcode)
      OP_READ_SHARED: begin
        if (hit) begin
          grant_kind = GRANT_SHARED;
          if (present) begin
            grant_now    = 1'b1;
            grant_kind   = exclusive ? GRANT_EXCLUSIVE : GRANT_SHARED;
            grant_source = 1'b1;
          end else begin
            update_valid          = 1'b1;
            update_entry.state    = STATE_SHARED;
            update_entry.presence = presence | core_bit;
            if (exclusive) begin
              probe_valid = 1'b1;
              probe_kind  = PROBE_DOWNGRADE;
              grant_later = 1'b1;
            end else begin
              grant_now = 1'b1;
            end
          end
        end
      end
      OP_READ_UNIQUE: begin
        if (hit) begin
          grant_kind   = GRANT_EXCLUSIVE;
          grant_source = present;
          if (exclusive && present) begin
            grant_now = 1'b1;
          end else begin
            update_valid          = 1'b1;
            update_entry.state    = STATE_EXCLUSIVE;
            update_entry.presence = core_bit;
            probe_mask            = presence & ~core_bit;
            if (|(presence & ~core_bit)) begin
              probe_valid = 1'b1;
              grant_later = 1'b1;
            end else begin
              grant_now = 1'b1;
            end
          end
        end
      end
      OP_EVICT: begin
        grant_now  = 1'b1;
        grant_kind = GRANT_EVICT_DONE;
        if (hit && present) begin
          update_valid          = 1'b1;
          update_entry.presence = presence & ~core_bit;
          if (presence == core_bit) begin
            update_entry.state = STATE_INVALID;
          end else begin
            update_entry.state = STATE_SHARED;
          end
        end
      end
      default: begin
        grant_now  = 1'b1;
        grant_kind = GRANT_ERROR;
      end
    endcase

    // Read miss: the lowest invalid way, else a victim, else try again later
    if ((request.opcode == OP_READ_SHARED || request.opcode == OP_READ_UNIQUE) && !hit) begin
      grant_kind   = GRANT_EXCLUSIVE;
      grant_source = 1'b0;
      update_entry = '{presence: core_bit, state: STATE_EXCLUSIVE, tag: tag};
      if (|invalid_ways) begin
        grant_now      = 1'b1;
        update_valid   = 1'b1;
        update_way     = invalid_way;
        take_way_valid = 1'b1;
        take_way       = invalid_way;
      end else if (|victim_ways) begin
        grant_now      = 1'b1;
        update_valid   = 1'b1;
        update_way     = free_victim_way;
        take_way_valid = 1'b1;
        take_way       = free_victim_way;
        evict_victim   = |(victim_first & owned_ways);
        probe_valid    = evict_victim;
        probe_kind     = PROBE_BACK_INVALIDATE;
        probe_mask     = way_result[free_victim_way].entry.presence;
      end else begin
        normal    = 1'b0;
        way_retry = is_request && !park && !any_bad;
      end
    end
  end

  // Corrected entry written back when the request writes no way
  assign writeback = (normal || way_retry) && !update_valid && correct_writeback && |corrected_ways;

  // Busy-line table commands
  assign decide_valid        = is_request;
  assign decide_entry        = stage_decide.entry;
  assign decide_normal       = normal;
  assign decide_park         = park || rehold;
  assign decide_retry        = way_retry || bad_retry;
  assign decide_hold         = create;
  assign decide_wait         = way_retry;
  assign decide_block        = way_retry && !hold_alive;
  assign decide_way_valid    = take_way_valid;
  assign decide_way          = take_way;
  assign decide_grant_wait   = grant_later;
  assign decide_grant_kind   = grant_kind;
  assign decide_grant_source = grant_source;
  assign victim_valid        = normal && evict_victim;
  assign victim_line         = {way_result[free_victim_way].entry.tag, set};
  assign victim_way          = free_victim_way;
  assign rehold_valid        = rehold;
  assign set_hold_valid      = hold_alive;
  assign set_hold_entry      = item_hold_entry;
  assign mark_valid          = create || rehold;
  assign mark_set            = set;
  assign mark_hold_entry     = create ? stage_decide.entry : item_hold_entry;

  // The requests behind in READ and CHECK take a new closed hold one cycle
  // later, off the DECIDE path
  assign closed_valid        = closed_q;
  assign closed_set          = update_set_q;
  assign closed_entry        = out_grant.entry;

  // A grant that would be sent at once waits in its BLT entry, as an
  // acknowledged one, while MATCH reports a grant that has waited too long.
  // Its entry is marked one cycle after DECIDE, from registers, to keep
  // DECIDE's grant decision off the entries' flags.
  assign grant_deferred_entry = out_grant.entry;

  // Acknowledges to expect, counted from the registered probe. The first
  // reply can arrive three cycles after the port, so the count is loaded one
  // cycle after DECIDE to keep the adder off the DECIDE path.
  assign acks_valid = out_probe_valid && out_probe.kind != PROBE_RECOVER;
  assign acks_entry = out_probe.entry;
  assign acks_count = 4'(out_probe.mask[0]) + 4'(out_probe.mask[1]) + 4'(out_probe.mask[2]) + 4'(out_probe.mask[3]) + 4'(out_probe.mask[4]) + 4'(out_probe.mask[5]) + 4'(out_probe.mask[6]) + 4'(out_probe.mask[7]);

  // OUT stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q      <= 1'b0;
      ahead_valid_q       <= 1'b0;
      out_probe_valid     <= 1'b0;
      out_grant_valid     <= 1'b0;
      grant_deferred      <= 1'b0;
      probe_release       <= 1'b0;
      grant_release       <= 1'b0;
      corrected_event     <= 1'b0;
      uncorrectable_event <= 1'b0;
      opcode_error        <= 1'b0;
      closed_q            <= 1'b0;
    end else begin
      update_valid_q      <= is_write_item || ((normal && update_valid) || writeback);
      ahead_valid_q       <= normal && take_way_valid;
      out_probe_valid     <= is_probe_item || (normal && probe_valid);
      out_grant_valid     <= normal && grant_now && !grant_defer;
      grant_deferred      <= normal && grant_now && grant_defer;
      probe_release       <= is_request && !(normal && probe_valid);
      grant_release       <= is_request && !(normal && grant_now && !grant_defer);
      corrected_event     <= is_request && |corrected_ways;
      uncorrectable_event <= create || rehold;
      opcode_error        <= normal && request.opcode == OP_RESERVED;
      closed_q            <= decide_block;
    end
  end

  always_ff @(posedge clk) begin
    update_set_q <= set;
    if (is_write_item) begin
      update_way_q            <= request.core;
      update_entry_q.tag      <= tag;
      update_entry_q.state    <= request.opcode;
      update_entry_q.presence <= request.l2_tag[CORES-1:0];
    end else if (writeback) begin
      update_way_q   <= corrected_first;
      update_entry_q <= way_result[corrected_first].entry;
    end else begin
      update_way_q   <= update_way;
      update_entry_q <= update_entry;
    end
    ahead_way_q <= take_way;

    // Set compares of the next cycle, made here from the stage registers so
    // that DECIDE and the lanes start their forwarding from a flop
    same_set_q       <= check_line[SET_WIDTH-1:0] == set;
    update_check_set <= read_line[SET_WIDTH-1:0] == set;

    out_probe.line  <= is_probe_item ? {{TAG_WIDTH{1'b0}}, set} : (evict_victim ? victim_line : request.line);
    out_probe.entry <= (evict_victim && !is_probe_item) ? free_high : stage_decide.entry;
    out_probe.kind  <= is_probe_item ? PROBE_RECOVER : probe_kind;
    out_probe.mask  <= is_probe_item ? {CORES{1'b1}} : probe_mask;

    out_grant.entry  <= stage_decide.entry;
    out_grant.line   <= request.line;
    out_grant.l2_tag <= request.l2_tag;
    out_grant.source <= grant_source;
    out_grant.core   <= request.core;
    out_grant.kind   <= grant_kind;

    corrected_set      <= set;
    corrected_way      <= corrected_first;
    uncorrectable_set  <= set;
    uncorrectable_way  <= bad_first;
    opcode_error_entry <= stage_decide.entry;
    opcode_error_core  <= request.core;
  end

endmodule
