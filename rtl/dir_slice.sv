// ----------------------------------------------------------------------------
// dir_slice.sv  Directory slice, Rev A top level
// ----------------------------------------------------------------------------

module dir_slice
  import dir_pkg::*;
#(
  parameter int BLT_ENTRIES = 24
) (
  // West edge
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        l2_req_valid,
  input  logic [63:0] l2_req_data,
  output logic        l2_req_ready,
  output logic        l2_grant_valid,
  output logic [47:0] l2_grant_data,
  input  logic        l2_grant_ready,

  // East edge
  output logic        net_probe_valid,
  output logic [47:0] net_probe_data,
  input  logic        net_probe_ready,
  input  logic        net_reply_valid,
  input  logic [31:0] net_reply_data,
  output logic        net_reply_ready,

  // North edge
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int ENTRIES = BLT_ENTRIES;

  // Resets
  logic                   rst_n;
  logic                   ring_rst_n;

  // Initialization
  logic                   init_active;
  logic [SET_WIDTH-1:0]   init_set;
  logic                   init_done;

  // Intake
  logic                   new_valid;
  request_t               new_request;
  logic                   new_taken;
  logic                   request_accepted;

  // Replay
  logic                   replay_select_valid;
  logic [ENTRIES-1:0]     replay_select;
  logic [SLOT_WIDTH-1:0]  replay_head;
  logic                   self_read_valid;
  logic [ENTRY_WIDTH-1:0] self_read_entry;
  logic                   prt_read_valid;
  logic [SLOT_WIDTH-1:0]  prt_read_slot;
  request_t               prt_read_payload;
  logic                   replay_valid;
  logic                   replay_next;
  logic [ENTRY_WIDTH-1:0] replay_entry;
  logic                   replay_hold;
  logic                   replay_from_list;
  logic [SLOT_WIDTH-1:0]  replay_slot;
  request_t               replay_request;

  // Busy-line table
  logic [LINE_WIDTH-1:0]  match_line;
  logic [LINE_WIDTH-1:0]  stored_line [2];
  logic [1:0]             stored_select;
  logic [LINE_WIDTH-1:0]  match_lines [3];
  logic [2:0]             match_select;
  logic [ENTRIES-1:0]     line_match;
  logic [ENTRIES-1:0]     hold_match;
  logic [ENTRIES-1:0]     victim;
  logic [ENTRIES-1:0]     hold;
  logic [ENTRIES-1:0]     hold_release;
  logic [SLOT_WIDTH-1:0]  line_tail;
  logic                   line_list_valid;
  logic [SLOT_WIDTH-1:0]  hold_tail;
  logic                   hold_list_valid;
  logic [ENTRY_WIDTH-1:0] free_low;
  logic [ENTRY_WIDTH-1:0] free_high;
  logic [ENTRY_WIDTH:0]   free_count;
  logic                   victim_taken;
  logic [ENTRIES-1:0]     held;
  logic                   alloc_valid;
  request_t               alloc_request;
  logic                   append_valid;
  logic [ENTRIES-1:0]     append_target;
  logic [SLOT_WIDTH-1:0]  append_slot;
  logic                   pop_valid;
  logic [ENTRY_WIDTH-1:0] pop_entry;
  logic                   admit_valid;
  logic [ENTRY_WIDTH-1:0] admit_entry;
  logic                   hold_self_valid;
  logic [ENTRY_WIDTH-1:0] hold_self_entry;
  logic                   replay_done_valid;
  logic [ENTRY_WIDTH-1:0] replay_done_entry;
  logic [SET_WIDTH-1:0]   compare_set;
  logic                   set_active;
  logic [ENTRIES-1:0]     waits_ack;
  logic [ENTRIES-1:0]     grant_pending;
  logic [ENTRIES-1:0]     read_select;
  request_t               read_request;
  logic [1:0]             read_grant_kind;
  logic                   read_grant_source;
  logic [ENTRIES-1:0]     replay_candidate;
  logic [ENTRIES-1:0]     replay_self;
  logic [ENTRIES-1:0]     head_ram;
  logic [WAYS-1:0]        check_busy_ways;

  // Pending-request table
  logic                   slot_available;
  logic [SLOT_WIDTH-1:0]  free_slot;
  logic                   slot_take;
  request_t               slot_payload;
  logic                   slot_release;
  logic [SLOT_WIDTH-1:0]  slot_release_index;
  logic                   link_valid;
  logic [SLOT_WIDTH-1:0]  link_from;
  logic [SLOT_WIDTH-1:0]  link_to;
  logic [SLOT_WIDTH-1:0]  pop_next;
  logic                   prt_write_busy;
  logic                   prt_write_ram;
  logic [7:0]             pending_count;

  // Pipeline
  logic                   read_enable;
  logic [SET_WIDTH-1:0]   read_set;
  stage_t                 match_item;
  logic                   read_valid;
  logic [LINE_WIDTH-1:0]  read_line;
  logic [LINE_WIDTH-1:0]  check_line;
  stage_t                 stage_decide;
  logic [WAYS-1:0]        decide_busy_ways;
  logic                   read_is_request;
  logic                   check_is_request;
  logic [2:0]             spares;
  lane_result_t           lane_result [WAYS];
  logic [WAYS-1:0]        inject_hit;

  // DECIDE
  logic                   decide_valid;
  logic [ENTRY_WIDTH-1:0] decide_entry;
  logic                   decide_normal;
  logic                   decide_park;
  logic                   decide_retry;
  logic                   decide_hold;
  logic                   decide_wait;
  logic                   decide_block;
  logic                   decide_way_valid;
  logic [2:0]             decide_way;
  logic                   decide_grant_wait;
  logic                   grant_deferred;
  logic [ENTRY_WIDTH-1:0] grant_deferred_entry;
  logic                   grant_defer;
  logic [1:0]             decide_grant_kind;
  logic                   decide_grant_source;
  logic                   victim_valid;
  logic [LINE_WIDTH-1:0]  victim_line;
  logic [2:0]             victim_way;
  logic                   rehold_valid;
  logic                   set_hold_valid;
  logic [ENTRY_WIDTH-1:0] set_hold_entry;
  logic                   mark_valid;
  logic [SET_WIDTH-1:0]   mark_set;
  logic [ENTRY_WIDTH-1:0] mark_hold_entry;
  logic                   closed_valid;
  logic [SET_WIDTH-1:0]   closed_set;
  logic [ENTRY_WIDTH-1:0] closed_entry;
  update_t                update;
  logic                   update_check_set;
  logic                   out_probe_valid;
  probe_t                 out_probe;
  logic                   out_grant_valid;
  grant_t                 out_grant;
  logic                   acks_valid;
  logic [ENTRY_WIDTH-1:0] acks_entry;
  logic [3:0]             acks_count;
  logic                   probe_release;
  logic                   grant_release;
  logic                   corrected_event;
  logic [SET_WIDTH-1:0]   corrected_set;
  logic [2:0]             corrected_way;
  logic                   uncorrectable_event;
  logic [SET_WIDTH-1:0]   uncorrectable_set;
  logic [2:0]             uncorrectable_way;
  logic                   opcode_error;
  logic [ENTRY_WIDTH-1:0] opcode_error_entry;
  logic [2:0]             opcode_error_core;

  // Recovery
  logic                   hold_space;
  logic [SET_WIDTH-1:0]   recovery_set;
  logic                   release_held;
  logic                   operation_valid;
  logic [1:0]             operation_kind;
  request_t               operation_request;
  logic [ENTRY_WIDTH-1:0] operation_entry;
  logic                   operation_taken;
  logic                   collecting;
  logic [ENTRY_WIDTH-1:0] collect_entry;
  logic [CORES-1:0]       core_last;
  logic                   rebuild_clear;
  logic                   rebuild_valid;
  logic [TAG_WIDTH-1:0]   rebuild_tag;
  logic [2:0]             rebuild_way;
  logic                   report_valid;
  logic [2:0]             report_core;
  logic [TAG_WIDTH-1:0]   report_tag;
  logic [1:0]             report_state;
  logic                   report_last;
  logic                   report_error;
  logic [3:0]             report_error_code;
  logic                   recovery_active;
  logic                   recovery_done;

  // Replies, grants and errors
  logic                   ack_valid;
  logic [ENTRY_WIDTH-1:0] ack_entry;
  logic                   reply_error;
  logic [3:0]             reply_error_code;
  logic [ENTRY_WIDTH-1:0] reply_error_entry;
  logic [2:0]             reply_error_core;
  logic                   grant_take;
  logic [ENTRIES-1:0]     grant_select;
  logic [ENTRY_WIDTH-1:0] grant_entry;
  logic                   grant_space;
  logic                   arbiter_grant_valid;
  grant_t                 arbiter_grant;
  grant_t                 grant_port;
  grant_t                 grant_transfer_data;
  logic                   grant_transfer;
  probe_t                 probe_port;
  probe_t                 probe_transfer_data;
  logic                   probe_transfer;
  logic                   error_event;
  logic                   error_pair;
  logic [3:0]             error_code;
  logic [ENTRY_WIDTH-1:0] error_entry;
  logic [2:0]             error_core;

  // Registers and ring
  logic                   access_request;
  logic                   access_write;
  logic [6:0]             access_address;
  logic [31:0]            access_write_data;
  logic                   access_acknowledge;
  logic [31:0]            access_read_data;
  logic                   mem_ready;
  logic                   correct_writeback;
  logic                   inject_armed;
  logic [SET_WIDTH-1:0]   inject_set;
  logic [2:0]             inject_way;
  logic [WORD_WIDTH-1:0]  inject_mask;
  dir_entry_t             inject_flip;
  logic                   inject_corrected;
  logic                   inject_uncorrectable;

  // ----------------------------------------------------------------------------
  // Resets and initialization
  // ----------------------------------------------------------------------------

  dir_reset_sync u_mem_reset (
    .clk       (clk_mem),
    .rst_pin_n (rst_mem_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  dir_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_pin_n (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_rst_n)
  );

  dir_init u_init (
    .clk         (clk_mem),
    .rst_n       (rst_n),
    .init_active (init_active),
    .init_set    (init_set),
    .init_done   (init_done)
  );

  // ----------------------------------------------------------------------------
  // Request intake
  // ----------------------------------------------------------------------------

  dir_intake u_intake (
    .clk              (clk_mem),
    .rst_n            (rst_n),
    .scan_en           (scan_en),
    .init_done        (init_done),
    .l2_req_valid     (l2_req_valid),
    .l2_req_data      (l2_req_data),
    .l2_req_ready     (l2_req_ready),
    .replay_next      (replay_next),
    .new_valid        (new_valid),
    .new_request      (new_request),
    .stored_line      (stored_line),
    .stored_select    (stored_select),
    .new_taken        (new_taken),
    .request_accepted (request_accepted)
  );

  // MATCH line sources for DECIDE's compares: the replay register, else the
  // skid buffer entry at the read pointer, whose select is low during a
  // replay
  assign match_lines[0]  = replay_request.line;
  assign match_lines[1]  = stored_line[0];
  assign match_lines[2]  = stored_line[1];
  assign match_select[0] = replay_valid;
  assign match_select[1] = stored_select[0];
  assign match_select[2] = stored_select[1];

  dir_replay #(.ENTRIES(ENTRIES)) u_replay (
    .clk               (clk_mem),
    .rst_n             (rst_n),
    .candidate         (replay_candidate),
    .self_pending      (replay_self),
    .head_ram          (head_ram),
    .hold              (hold_release),
    .select_valid      (replay_select_valid),
    .select            (replay_select),
    .head              (replay_head),
    .self_read_valid   (self_read_valid),
    .self_read_entry   (self_read_entry),
    .self_read_request (read_request),
    .write_busy        (prt_write_busy),
    .write_ram         (prt_write_ram),
    .read_valid        (prt_read_valid),
    .read_slot         (prt_read_slot),
    .read_payload      (prt_read_payload),
    .replay_valid      (replay_valid),
    .replay_next       (replay_next),
    .replay_entry      (replay_entry),
    .replay_hold       (replay_hold),
    .replay_from_list  (replay_from_list),
    .replay_slot       (replay_slot),
    .replay_request    (replay_request)
  );

  dir_match #(.ENTRIES(ENTRIES)) u_match (
    .clk                 (clk_mem),
    .rst_n               (rst_n),
    .replay_valid        (replay_valid),
    .replay_entry        (replay_entry),
    .replay_hold         (replay_hold),
    .replay_from_list    (replay_from_list),
    .replay_slot         (replay_slot),
    .replay_request      (replay_request),
    .operation_valid     (operation_valid),
    .operation_kind      (operation_kind),
    .operation_request   (operation_request),
    .operation_entry     (operation_entry),
    .operation_taken     (operation_taken),
    .new_valid           (new_valid),
    .new_request         (new_request),
    .new_taken           (new_taken),
    .match_line          (match_line),
    .line_match          (line_match),
    .hold_match          (hold_match),
    .victim              (victim),
    .line_tail           (line_tail),
    .line_list_valid     (line_list_valid),
    .hold_tail           (hold_tail),
    .hold_list_valid     (hold_list_valid),
    .free_low            (free_low),
    .free_count          (free_count),
    .held                (held),
    .hold_release        (hold_release),
    .alloc_valid         (alloc_valid),
    .alloc_request       (alloc_request),
    .append_valid        (append_valid),
    .append_target       (append_target),
    .append_slot         (append_slot),
    .pop_valid           (pop_valid),
    .pop_entry           (pop_entry),
    .admit_valid         (admit_valid),
    .admit_entry         (admit_entry),
    .hold_self_valid     (hold_self_valid),
    .hold_self_entry     (hold_self_entry),
    .replay_done_valid   (replay_done_valid),
    .replay_done_entry   (replay_done_entry),
    .slot_available      (slot_available),
    .free_slot           (free_slot),
    .slot_take           (slot_take),
    .slot_payload        (slot_payload),
    .slot_release        (slot_release),
    .slot_release_index  (slot_release_index),
    .link_valid          (link_valid),
    .link_from           (link_from),
    .link_to             (link_to),
    .read_enable         (read_enable),
    .read_set            (read_set),
    .spares              (spares),
    .mark_valid          (mark_valid),
    .mark_set            (mark_set),
    .match_item          (match_item),
    .probe_release       (probe_release),
    .probe_transfer      (probe_transfer),
    .grant_release       (grant_release),
    .grant_transfer      (grant_transfer),
    .grant_arbiter_take  (grant_take),
    .grant_waiting       (|grant_pending),
    .grant_arbiter_space (grant_space),
    .grant_defer         (grant_defer)
  );

  // The comparator bank on the entries' sets serves DECIDE's hold marking
  // first and the recovery engine otherwise
  assign compare_set = mark_valid ? mark_set : recovery_set;

  // The read port serves replays of an entry's own request first
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_select[e] = self_read_valid ? self_read_entry == ENTRY_WIDTH'(e) : grant_select[e];
    end
  end

  dir_blt #(.ENTRIES(ENTRIES)) u_blt (
    .clk                 (clk_mem),
    .rst_n               (rst_n),
    .scan_en              (scan_en),
    .match_line          (match_line),
    .line_match          (line_match),
    .hold_match          (hold_match),
    .victim              (victim),
    .hold                (hold),
    .hold_release        (hold_release),
    .line_tail           (line_tail),
    .line_list_valid     (line_list_valid),
    .hold_tail           (hold_tail),
    .hold_list_valid     (hold_list_valid),
    .free_low            (free_low),
    .free_high           (free_high),
    .free_count          (free_count),
    .victim_taken        (victim_taken),
    .held                (held),
    .alloc_valid         (alloc_valid),
    .alloc_request       (alloc_request),
    .append_valid        (append_valid),
    .append_target       (append_target),
    .append_slot         (append_slot),
    .pop_valid           (pop_valid),
    .pop_entry           (pop_entry),
    .pop_next            (pop_next),
    .admit_valid         (admit_valid),
    .admit_entry         (admit_entry),
    .hold_self_valid     (hold_self_valid),
    .hold_self_entry     (hold_self_entry),
    .replay_done_valid   (replay_done_valid),
    .replay_done_entry   (replay_done_entry),
    .decide_valid        (decide_valid),
    .decide_entry        (decide_entry),
    .decide_normal       (decide_normal),
    .decide_park         (decide_park),
    .decide_retry        (decide_retry),
    .decide_hold         (decide_hold),
    .decide_wait         (decide_wait),
    .decide_block        (decide_block),
    .decide_way_valid    (decide_way_valid),
    .decide_way          (decide_way),
    .decide_grant_wait   (decide_grant_wait),
    .grant_deferred      (grant_deferred),
    .grant_deferred_entry (grant_deferred_entry),
    .decide_grant_kind   (decide_grant_kind),
    .decide_grant_source (decide_grant_source),
    .victim_valid        (victim_valid),
    .victim_line         (victim_line),
    .victim_way          (victim_way),
    .acks_valid          (acks_valid),
    .acks_entry          (acks_entry),
    .acks_count          (acks_count),
    .rehold_valid        (rehold_valid),
    .set_hold_valid      (set_hold_valid),
    .set_hold_entry      (set_hold_entry),
    .compare_set         (compare_set),
    .recovery_set        (recovery_set),
    .mark_held           (mark_valid),
    .release_held        (release_held),
    .set_active          (set_active),
    .rebuild_clear       (rebuild_clear),
    .rebuild_valid       (rebuild_valid),
    .rebuild_tag         (rebuild_tag),
    .rebuild_way         (rebuild_way),
    .ack_valid           (ack_valid),
    .ack_entry           (ack_entry),
    .waits_ack           (waits_ack),
    .grant_pending       (grant_pending),
    .grant_push_valid    (grant_take),
    .grant_push_select   (grant_select),
    .transfer_valid      (grant_transfer),
    .transfer_entry      (grant_transfer_data.entry),
    .read_select         (read_select),
    .read_request        (read_request),
    .read_grant_kind     (read_grant_kind),
    .read_grant_source   (read_grant_source),
    .replay_candidate    (replay_candidate),
    .replay_self         (replay_self),
    .head_ram            (head_ram),
    .replay_select_valid (replay_select_valid),
    .replay_select       (replay_select),
    .replay_head         (replay_head),
    .scan_set            (check_line[SET_WIDTH-1:0]),
    .busy_ways           (check_busy_ways)
  );

  dir_prt u_prt (
    .clk                (clk_mem),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_available     (slot_available),
    .free_slot          (free_slot),
    .slot_take          (slot_take),
    .slot_payload       (slot_payload),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .link_valid         (link_valid),
    .link_from          (link_from),
    .link_to            (link_to),
    .next_query         (replay_slot),
    .next_of_query      (pop_next),
    .write_busy         (prt_write_busy),
    .write_ram          (prt_write_ram),
    .read_valid         (prt_read_valid),
    .read_slot          (prt_read_slot),
    .read_payload       (prt_read_payload),
    .pending_count      (pending_count)
  );

  // ----------------------------------------------------------------------------
  // Directory pipeline
  // ----------------------------------------------------------------------------

  dir_stages u_stages (
    .clk              (clk_mem),
    .rst_n            (rst_n),
    .match_item       (match_item),
    .mark_valid       (mark_valid),
    .mark_set         (mark_set),
    .closed_valid     (closed_valid),
    .closed_set       (closed_set),
    .closed_entry     (closed_entry),
    .check_busy_ways  (check_busy_ways),
    .read_valid       (read_valid),
    .read_line        (read_line),
    .check_line       (check_line),
    .stage_decide     (stage_decide),
    .decide_busy_ways (decide_busy_ways),
    .read_is_request  (read_is_request),
    .check_is_request (check_is_request),
    .victim_taken     (victim_taken),
    .spares           (spares)
  );

  // What an injected word decodes to, beyond its own entry: the mask alone
  dir_ecc_decode u_inject_decode (
    .word          (inject_mask),
    .data          (inject_flip),
    .corrected     (inject_corrected),
    .uncorrectable (inject_uncorrectable)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_lane
    dir_lane #(.WAY(3'(w))) u_lane (
      .clk                  (clk_mem),
      .rst_n                (rst_n),
      .read_enable          (read_enable),
      .read_set             (read_set),
      .capture_enable       (read_valid),
      .next_check_set       (read_line[SET_WIDTH-1:0]),
      .check_tag            (check_line[LINE_WIDTH-1:SET_WIDTH]),
      .result               (lane_result[w]),
      .update               (update),
      .update_check_set     (update_check_set),
      .init_active          (init_active),
      .init_set             (init_set),
      .inject_armed         (inject_armed),
      .inject_set           (inject_set),
      .inject_way           (inject_way),
      .inject_mask          (inject_mask),
      .inject_flip          (inject_flip),
      .inject_corrected     (inject_corrected),
      .inject_uncorrectable (inject_uncorrectable),
      .inject_hit           (inject_hit[w])
    );
  end

  dir_decide #(.ENTRIES(ENTRIES)) u_decide (
    .clk                 (clk_mem),
    .rst_n               (rst_n),
    .correct_writeback   (correct_writeback),
    .stage_decide        (stage_decide),
    .lane_result         (lane_result),
    .busy_ways           (decide_busy_ways),
    .check_is_request    (check_is_request),
    .check_line          (check_line),
    .read_is_request     (read_is_request),
    .read_line           (read_line),
    .match_candidate     (read_enable),
    .match_select        (match_select),
    .match_lines         (match_lines),
    .free_high           (free_high),
    .held                (held),
    .hold                (hold),
    .hold_space          (hold_space),
    .decide_valid        (decide_valid),
    .decide_entry        (decide_entry),
    .decide_normal       (decide_normal),
    .decide_park         (decide_park),
    .decide_retry        (decide_retry),
    .decide_hold         (decide_hold),
    .decide_wait         (decide_wait),
    .decide_block        (decide_block),
    .decide_way_valid    (decide_way_valid),
    .decide_way          (decide_way),
    .decide_grant_wait   (decide_grant_wait),
    .grant_deferred      (grant_deferred),
    .grant_deferred_entry (grant_deferred_entry),
    .decide_grant_kind   (decide_grant_kind),
    .decide_grant_source (decide_grant_source),
    .victim_valid        (victim_valid),
    .victim_line         (victim_line),
    .victim_way          (victim_way),
    .rehold_valid        (rehold_valid),
    .set_hold_valid      (set_hold_valid),
    .set_hold_entry      (set_hold_entry),
    .mark_valid          (mark_valid),
    .mark_set            (mark_set),
    .mark_hold_entry     (mark_hold_entry),
    .closed_valid        (closed_valid),
    .closed_set          (closed_set),
    .closed_entry        (closed_entry),
    .update              (update),
    .update_check_set    (update_check_set),
    .out_probe_valid     (out_probe_valid),
    .out_probe           (out_probe),
    .out_grant_valid     (out_grant_valid),
    .out_grant           (out_grant),
    .acks_valid          (acks_valid),
    .acks_entry          (acks_entry),
    .acks_count          (acks_count),
    .probe_release       (probe_release),
    .grant_release       (grant_release),
    .grant_defer         (grant_defer),
    .corrected_event     (corrected_event),
    .corrected_set       (corrected_set),
    .corrected_way       (corrected_way),
    .uncorrectable_event (uncorrectable_event),
    .uncorrectable_set   (uncorrectable_set),
    .uncorrectable_way   (uncorrectable_way),
    .opcode_error        (opcode_error),
    .opcode_error_entry  (opcode_error_entry),
    .opcode_error_core   (opcode_error_core)
  );

  // ----------------------------------------------------------------------------
  // Set recovery, replies and edge queues
  // ----------------------------------------------------------------------------

  dir_recovery u_recovery (
    .clk               (clk_mem),
    .rst_n             (rst_n),
    .scan_en            (scan_en),
    .hold_push         (mark_valid),
    .hold_push_entry   (mark_hold_entry),
    .hold_push_set     (mark_set),
    .hold_space        (hold_space),
    .recovery_set      (recovery_set),
    .set_active        (set_active),
    .compare_busy      (mark_valid),
    .release_held      (release_held),
    .operation_valid   (operation_valid),
    .operation_kind    (operation_kind),
    .operation_request (operation_request),
    .operation_entry   (operation_entry),
    .operation_taken   (operation_taken),
    .rebuild_clear     (rebuild_clear),
    .rebuild_valid     (rebuild_valid),
    .rebuild_tag       (rebuild_tag),
    .rebuild_way       (rebuild_way),
    .collecting        (collecting),
    .collect_entry     (collect_entry),
    .core_last         (core_last),
    .report_valid      (report_valid),
    .report_core       (report_core),
    .report_tag        (report_tag),
    .report_state      (report_state),
    .report_last       (report_last),
    .report_error      (report_error),
    .report_error_code (report_error_code),
    .recovery_active   (recovery_active),
    .recovery_done     (recovery_done)
  );

  dir_reply #(.ENTRIES(ENTRIES)) u_reply (
    .clk                 (clk_mem),
    .rst_n               (rst_n),
    .init_done           (init_done),
    .net_reply_valid     (net_reply_valid),
    .net_reply_data      (net_reply_data),
    .net_reply_ready     (net_reply_ready),
    .waits_ack           (waits_ack),
    .ack_valid           (ack_valid),
    .ack_entry           (ack_entry),
    .collecting          (collecting),
    .collect_entry       (collect_entry),
    .core_last           (core_last),
    .report_valid        (report_valid),
    .report_core         (report_core),
    .report_tag          (report_tag),
    .report_state        (report_state),
    .report_last         (report_last),
    .report_error        (report_error),
    .report_error_code   (report_error_code),
    .reply_error         (reply_error),
    .reply_error_code    (reply_error_code),
    .reply_error_entry   (reply_error_entry),
    .reply_error_core    (reply_error_core),
    .grant_pending       (grant_pending),
    .read_port_busy      (self_read_valid),
    .grant_space         (grant_space),
    .grant_take          (grant_take),
    .grant_select        (grant_select),
    .grant_entry         (grant_entry),
    .read_line           (read_request.line),
    .read_l2_tag         (read_request.l2_tag),
    .read_core           (read_request.core),
    .read_grant_kind     (read_grant_kind),
    .read_grant_source   (read_grant_source),
    .arbiter_grant_valid (arbiter_grant_valid),
    .arbiter_grant       (arbiter_grant)
  );

  dir_error_merge u_error_merge (
    .clk                (clk_mem),
    .rst_n              (rst_n),
    .reply_error        (reply_error),
    .reply_error_code   (reply_error_code),
    .reply_error_entry  (reply_error_entry),
    .reply_error_core   (reply_error_core),
    .opcode_error       (opcode_error),
    .opcode_error_entry (opcode_error_entry),
    .opcode_error_core  (opcode_error_core),
    .error_event        (error_event),
    .error_pair         (error_pair),
    .error_code         (error_code),
    .error_entry        (error_entry),
    .error_core         (error_core)
  );

  dir_out_queue #(.WIDTH($bits(probe_t))) u_probe_queue (
    .clk           (clk_mem),
    .rst_n         (rst_n),
    .scan_en        (scan_en),
    .first_valid   (out_probe_valid),
    .first_data    (out_probe),
    .second_valid  (1'b0),
    .second_data   (out_probe),
    .port_valid    (net_probe_valid),
    .port_data     (probe_port),
    .port_ready    (net_probe_ready),
    .transfer      (probe_transfer),
    .transfer_data (probe_transfer_data)
  );

  dir_out_queue #(.WIDTH($bits(grant_t))) u_grant_queue (
    .clk           (clk_mem),
    .rst_n         (rst_n),
    .scan_en        (scan_en),
    .first_valid   (out_grant_valid),
    .first_data    (out_grant),
    .second_valid  (arbiter_grant_valid),
    .second_data   (arbiter_grant),
    .port_valid    (l2_grant_valid),
    .port_data     (grant_port),
    .port_ready    (l2_grant_ready),
    .transfer      (grant_transfer),
    .transfer_data (grant_transfer_data)
  );

  // Port formats
  assign net_probe_data = {6'd0, probe_port};
  assign l2_grant_data  = {grant_port.line, grant_port.l2_tag, 2'd0, grant_port.source, grant_port.core, grant_port.kind};

  // ----------------------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------------------

  dir_ring_node u_ring_node (
    .clk                (clk_ring),
    .rst_n              (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .mem_ready          (mem_ready)
  );

  dir_registers u_registers (
    .clk                  (clk_mem),
    .rst_n                (rst_n),
    .access_request       (access_request),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_acknowledge   (access_acknowledge),
    .access_read_data     (access_read_data),
    .mem_ready            (mem_ready),
    .init_done            (init_done),
    .recovery_active      (recovery_active),
    .busy_lines           (6'(ENTRIES - 32'(free_count))),
    .pending_requests     (pending_count),
    .request_accepted     (request_accepted),
    .corrected_event      (corrected_event),
    .corrected_set        (corrected_set),
    .corrected_way        (corrected_way),
    .uncorrectable_event  (uncorrectable_event),
    .uncorrectable_set    (uncorrectable_set),
    .uncorrectable_way    (uncorrectable_way),
    .recovery_done_event  (recovery_done),
    .protocol_error_event (error_event),
    .protocol_error_pair  (error_pair),
    .protocol_error_code  (error_code),
    .protocol_error_entry (error_entry),
    .protocol_error_core  (error_core),
    .correct_writeback    (correct_writeback),
    .inject_armed         (inject_armed),
    .inject_set           (inject_set),
    .inject_way           (inject_way),
    .inject_mask          (inject_mask),
    .inject_applied       (|inject_hit)
  );

  // Scan chains are inserted in the flow
  assign scan_out = 8'd0;

endmodule
