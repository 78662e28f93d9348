// ----------------------------------------------------------------------------
// victim_hold_check.sv  Reads of a busy-line table entry's victim flag
// ----------------------------------------------------------------------------
//
// Bound into Rev B's top for the proof of `make victim-hold`. shadow[e]
// marks an entry whose victim flag a scrub's set hold left clear, from the
// set hold's allocation until the entry is allocated again. The victim flag
// is read in two places only: at an acknowledge of the entry's last probe
// (victim_end) and through the line compares (line_match & victim).
// bad_end and bad_match state that neither read meets a marked entry; then
// the flag's value in such an entry reaches no other state and no port.
// The other vectors are lemmas, each asserted too, so that the property
// can become inductive: each is to be proved with the rest. They were
// found one at a time from the induction's counterexamples; the set is
// not yet inductive (see the README).

module victim_hold_check
  import dir_pkg::*;
#(
  parameter int ENTRIES = 24
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [ENTRIES-1:0]     alloc_here,
  input logic [ENTRIES-1:0]     victim_here,
  input logic                   victim_hold,
  input logic                   ack_valid,
  input logic [ENTRY_WIDTH-1:0] ack_entry,
  input logic [3:0]             acks [ENTRIES],
  input logic [ENTRIES-1:0]     line_match,
  input logic [ENTRIES-1:0]     busy,
  input logic [ENTRIES-1:0]     is_hold,
  input logic                   acks_valid,
  input logic [ENTRY_WIDTH-1:0] acks_entry,
  input logic [3:0]             acks_count,
  input logic [ENTRIES-1:0]     is_victim,
  input logic [ENTRIES-1:0]     grant_wait,
  input logic [ENTRIES-1:0]     grant_ready,
  input logic [ENTRIES-1:0]     decided,
  input logic [ENTRIES-1:0]     closed,
  input logic                   read_valid,
  input stage_t                 read_item,
  input logic                   check_valid,
  input stage_t                 check_item,
  input stage_t                 decide_item,
  input logic                   probe_valid,
  input logic [3:0]             grant_used,
  input logic [ENTRIES-1:0]     replay_pending,
  input logic [ENTRIES-1:0]     self_pending,
  input logic                   replay_valid,
  input logic                   replay_hold,
  input logic [ENTRY_WIDTH-1:0] replay_entry,
  input logic                   issue_valid,
  input logic                   issue_hold,
  input logic [ENTRY_WIDTH-1:0] issue_entry,
  input logic                   grant_release,
  input probe_t                 probe,
  input logic                   grant_new_valid,
  input logic [ENTRY_WIDTH-1:0] grant_new_entry,
  input logic                   grant_push_valid,
  input logic [ENTRY_WIDTH-1:0] grant_push_entry,
  input logic [2:0]             queue_head,
  input logic [2:0]             queue_tail,
  input logic [3:0]             queue_count,
  input logic [ENTRY_WIDTH-1:0] queue_entry [QUEUE_DEPTH],
  input logic                   port_valid,
  input logic [ENTRY_WIDTH-1:0] port_entry,
  input logic                   transfer_valid,
  input logic [ENTRY_WIDTH-1:0] transfer_entry
);

  logic [ENTRIES-1:0] shadow;
  logic [ENTRIES-1:0] bad_end;
  logic [ENTRIES-1:0] bad_match;
  logic [ENTRIES-1:0] bad_hold;
  logic               bad_count;
  logic [5:0]         bad_stage;
  logic [ENTRIES-1:0] bad_grant;
  logic [ENTRIES-1:0] bad_pending;
  logic [ENTRIES-1:0] granted;
  logic [3:0]         grants [ENTRIES];
  logic [ENTRIES-1:0] bad_victim;
  logic               bad_queue;
  logic               bad_credit;
  logic [4:0]         credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_here[e]) begin
          shadow[e] <= 1'b0;
        end
        if (victim_here[e]) begin
          shadow[e] <= victim_hold;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      // The property
      bad_end[e]       = shadow[e] && ack_valid && ack_entry == ENTRY_WIDTH'(e) && acks[e] == 4'd1;
      bad_match[e]     = shadow[e] && line_match[e];
      // Lemma: a marked busy entry is a hold that counts no acknowledge
      // (a victim allocation clears the count)
      bad_hold[e]      = shadow[e] && busy[e] && !(is_hold[e] && acks[e] == 4'd0);
    end
  end

  // Lemmas on grants: grants[e] counts the grants of entry e on their way
  // (DECIDE's grant register, the arbiter's register, the grant queue's
  // valid slots, its port and its transfer) and its waiting or ready flag.
  // An entry has at most one, and only while it is busy, decided, not
  // marked and not a victim. A victim is busy and decided, and neither a
  // hold nor waiting for or ready with a grant.
  always_comb begin
    granted = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      grants[e] = 4'(grant_new_valid && grant_new_entry == ENTRY_WIDTH'(e))
                + 4'(grant_push_valid && grant_push_entry == ENTRY_WIDTH'(e))
                + 4'(port_valid && port_entry == ENTRY_WIDTH'(e))
                + 4'(transfer_valid && transfer_entry == ENTRY_WIDTH'(e))
                + 4'(grant_ready[e]) + 4'(grant_wait[e]);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if ({1'b0, 3'(unsigned'(i)) - queue_head} < queue_count && queue_entry[i] == ENTRY_WIDTH'(e)) begin
          grants[e] = grants[e] + 4'd1;
        end
      end
      granted[e] = grants[e] != 4'd0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      bad_grant[e]   = (granted[e] && (!busy[e] || !decided[e] || shadow[e] || is_victim[e])) || grants[e] > 4'd1;
      bad_victim[e]  = is_victim[e] && (!busy[e] || !decided[e] || is_hold[e] || grant_wait[e] || grant_ready[e]);
    end
  end

  // Lemma: the grant queue never holds more than its depth, and its tail
  // leads its head by its count
  assign bad_queue = queue_count > 4'(QUEUE_DEPTH) || queue_tail != queue_head + queue_count[2:0];

  // Lemmas: each request between MATCH and DECIDE, each replay that the
  // replay unit has issued for an entry's own request or list, and each
  // entry waiting for such a replay, is busy, not marked, not a victim, not
  // decided and has no grant; requests are no open hold and wait for no
  // replay. Each probe that DECIDE has sent with acknowledges carries a
  // busy entry that is not marked. (A free entry or an open hold may keep
  // a stale replay flag, which the replay unit does not read.)
  // Kinds of use: 0 a request in the pipeline, 1 a probe with
  // acknowledges, 2 an entry waiting for a replay, 3 an issued replay
  function automatic logic owned(input logic [ENTRY_WIDTH-1:0] entry, input logic [1:0] use_kind);
    owned = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry == ENTRY_WIDTH'(e) && busy[e] && !shadow[e]
          && (use_kind == 2'd1 || (!is_victim[e] && !decided[e] && !granted[e]))
          && (use_kind != 2'd0 || !is_hold[e] || closed[e])
          && (use_kind != 2'd0 || !replay_pending[e])) begin
        owned = 1'b1;
      end
    end
  endfunction

  always_comb begin
    bad_stage[0] = read_valid && read_item.kind == ITEM_REQUEST && !owned(read_item.entry, 2'd0);
    bad_stage[1] = check_valid && check_item.kind == ITEM_REQUEST && !owned(check_item.entry, 2'd0);
    bad_stage[2] = decide_item.valid && decide_item.kind == ITEM_REQUEST && !owned(decide_item.entry, 2'd0);
    bad_stage[3] = probe_valid && probe.kind != PROBE_RECOVER && probe.mask != '0 && !owned(probe.entry, 2'd1);
    bad_stage[4] = replay_valid && !replay_hold && !owned(replay_entry, 2'd3);
    bad_stage[5] = issue_valid && !issue_hold && !owned(issue_entry, 2'd3);
    for (int e = 0; e < ENTRIES; e++) begin
      bad_pending[e] = replay_pending[e] && busy[e] && (!is_hold[e] || closed[e]) && !owned(ENTRY_WIDTH'(e), 2'd2);
    end
  end

  // Lemma: MATCH's count of grant credits equals the requests between MATCH
  // and DECIDE, DECIDE's grant register and credit release, the arbiter's
  // grant, the grant queue, its port and its transfer
  always_comb begin
    credits = 5'(read_valid && read_item.kind == ITEM_REQUEST) + 5'(check_valid && check_item.kind == ITEM_REQUEST)
            + 5'(decide_item.valid && decide_item.kind == ITEM_REQUEST) + 5'(grant_new_valid) + 5'(grant_release)
            + 5'(grant_push_valid) + 5'(queue_count) + 5'(port_valid) + 5'(transfer_valid);
    bad_credit = 5'(grant_used) != credits || grant_used > 4'(QUEUE_DEPTH + 1);
  end

  // Lemma: an acknowledge count is loaded only into a busy entry that is
  // not marked
  always_comb begin
    bad_count = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (acks_valid && acks_count != 4'd0 && acks_entry == ENTRY_WIDTH'(e) && (!busy[e] || shadow[e])) begin
        bad_count = 1'b1;
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (bad_end == '0);
      assert (bad_match == '0);
      assert (bad_hold == '0);
      assert (!bad_count);
      assert (bad_stage == '0);
      assert (bad_pending == '0);
      assert (bad_grant == '0);
      assert (!bad_queue);
      assert (bad_victim == '0);
      assert (!bad_credit);
    end
  end

endmodule

bind dir_slice victim_hold_check #(
  .ENTRIES (ENTRIES)
) u_victim_hold_check (
  .clk         (clk_mem),
  .rst_n       (rst_n),
  .alloc_here  (u_blt.alloc_here),
  .victim_here (u_blt.victim_here),
  .victim_hold (u_blt.victim_hold),
  .ack_valid   (u_blt.ack_valid),
  .ack_entry   (u_blt.ack_entry),
  .acks        (u_blt.acks),
  .line_match  (u_blt.line_match),
  .busy        (u_blt.busy),
  .is_hold     (u_blt.is_hold),
  .acks_valid  (u_blt.acks_valid),
  .acks_entry  (u_blt.acks_entry),
  .acks_count       (u_blt.acks_count),
  .is_victim        (u_blt.is_victim),
  .grant_wait       (u_blt.grant_wait),
  .grant_ready      (u_blt.grant_ready),
  .decided          (u_blt.decided),
  .closed           (u_blt.closed),
  .read_valid       (u_stages.read_valid),
  .read_item        (u_stages.read_item),
  .check_valid      (u_stages.check_valid),
  .check_item       (u_stages.check_item),
  .decide_item      (stage_decide),
  .probe_valid      (u_decide.out_probe_valid),
  .probe            (u_decide.out_probe),
  .grant_used       (u_match.grant_used),
  .replay_pending   (u_blt.replay_pending),
  .self_pending     (u_blt.self_pending),
  .replay_valid     (u_replay.replay_valid),
  .replay_hold      (u_replay.replay_hold),
  .replay_entry     (u_replay.replay_entry),
  .issue_valid      (u_replay.issue_valid_q),
  .issue_hold       (u_replay.issue_hold_q),
  .issue_entry      (u_replay.issue_entry_q),
  .grant_release    (grant_release),
  .grant_new_valid  (u_decide.out_grant_valid),
  .grant_new_entry  (u_decide.out_grant.entry),
  .grant_push_valid (arbiter_grant_valid),
  .grant_push_entry (arbiter_grant.entry),
  .queue_head       (u_grant_queue.head),
  .queue_tail       (u_grant_queue.tail),
  .queue_count      (u_grant_queue.count),
  .queue_entry      ('{u_grant_queue.g_storage[0].stored[$bits(grant_t)-1 -: ENTRY_WIDTH], u_grant_queue.g_storage[1].stored[$bits(grant_t)-1 -: ENTRY_WIDTH],
                       u_grant_queue.g_storage[2].stored[$bits(grant_t)-1 -: ENTRY_WIDTH], u_grant_queue.g_storage[3].stored[$bits(grant_t)-1 -: ENTRY_WIDTH],
                       u_grant_queue.g_storage[4].stored[$bits(grant_t)-1 -: ENTRY_WIDTH], u_grant_queue.g_storage[5].stored[$bits(grant_t)-1 -: ENTRY_WIDTH],
                       u_grant_queue.g_storage[6].stored[$bits(grant_t)-1 -: ENTRY_WIDTH], u_grant_queue.g_storage[7].stored[$bits(grant_t)-1 -: ENTRY_WIDTH]}),
  .port_valid       (u_grant_queue.port_valid),
  .port_entry       (u_grant_queue.port_data[$bits(grant_t)-1 -: ENTRY_WIDTH]),
  .transfer_valid   (grant_transfer),
  .transfer_entry   (grant_transfer_data.entry)
);
