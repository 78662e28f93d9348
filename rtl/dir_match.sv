// ----------------------------------------------------------------------------
// dir_match.sv  MATCH stage arbitration and admission
// ----------------------------------------------------------------------------

module dir_match
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Replay register, whose request is all zeros while it is not valid
  input  logic                   replay_valid,
  input  logic [ENTRY_WIDTH-1:0] replay_entry,
  input  logic                   replay_hold,
  input  logic                   replay_from_list,
  input  logic [SLOT_WIDTH-1:0]  replay_slot,
  input  request_t               replay_request,

  // Recovery and rebuild operations
  input  logic                   operation_valid,
  input  logic [1:0]             operation_kind,
  input  request_t               operation_request,
  input  logic [ENTRY_WIDTH-1:0] operation_entry,
  output logic                   operation_taken,

  // New requests from the skid buffer, all zeros while a replay is valid
  input  logic                   new_valid,
  input  request_t               new_request,
  output logic                   new_taken,

  // Busy-line table
  output logic [LINE_WIDTH-1:0]  match_line,
  input  logic [ENTRIES-1:0]     line_match,
  input  logic [ENTRIES-1:0]     hold_match,
  input  logic [ENTRIES-1:0]     victim,
  input  logic [SLOT_WIDTH-1:0]  line_tail,
  input  logic                   line_list_valid,
  input  logic [SLOT_WIDTH-1:0]  hold_tail,
  input  logic                   hold_list_valid,
  input  logic [ENTRY_WIDTH-1:0] free_low,
  input  logic [ENTRY_WIDTH:0]   free_count,
  input  logic [ENTRIES-1:0]     held,
  input  logic [ENTRIES-1:0]     hold_release,
  output logic                   alloc_valid,
  output request_t               alloc_request,
  output logic                   append_valid,
  output logic [ENTRIES-1:0]     append_target,
  output logic [SLOT_WIDTH-1:0]  append_slot,
  output logic                   pop_valid,
  output logic [ENTRY_WIDTH-1:0] pop_entry,
  output logic                   admit_valid,
  output logic [ENTRY_WIDTH-1:0] admit_entry,
  output logic                   hold_self_valid,
  output logic [ENTRY_WIDTH-1:0] hold_self_entry,
  output logic                   replay_done_valid,
  output logic [ENTRY_WIDTH-1:0] replay_done_entry,

  // Pending-request table
  input  logic                   slot_available,
  input  logic [SLOT_WIDTH-1:0]  free_slot,
  output logic                   slot_take,
  output request_t               slot_payload,
  output logic                   slot_release,
  output logic [SLOT_WIDTH-1:0]  slot_release_index,
  output logic                   link_valid,
  output logic [SLOT_WIDTH-1:0]  link_from,
  output logic [SLOT_WIDTH-1:0]  link_to,

  // Directory read, speculative
  output logic                   read_enable,
  output logic [SET_WIDTH-1:0]   read_set,

  // Stages behind MATCH
  input  logic [2:0]             spares,
  input  logic                   mark_valid,
  input  logic [SET_WIDTH-1:0]   mark_set,
  output stage_t                 match_item,

  // Queue accounting
  input  logic                   probe_release,
  input  logic                   probe_transfer,
  input  logic                   grant_release,
  input  logic                   grant_transfer,
  input  logic                   grant_arbiter_take,
  input  logic                   grant_waiting,
  output logic                   grant_arbiter_space,
  output logic                   grant_defer
);

  localparam int PROBE_CAPACITY = QUEUE_DEPTH + 1;
  localparam int GRANT_CAPACITY = QUEUE_DEPTH + 1;
  localparam int GRANT_PATIENCE = 128;

  logic                   select_replay;
  logic                   select_operation;
  logic                   select_new;
  logic                   line_hit;
  logic                   line_victim;
  logic [ENTRY_WIDTH-1:0] line_index;
  logic                   hold_hit;
  logic [ENTRY_WIDTH-1:0] hold_index;
  logic                   own_ok;
  logic                   alloc_ok;
  logic                   probe_ok;
  logic                   grant_ok;
  logic                   grant_yield;
  logic [7:0]             grant_wait_count;
  logic                   replay_held;
  logic                   replay_open;
  logic                   own_admit;
  logic                   hold_allocate;
  logic                   hold_relink;
  logic                   new_enqueue;
  logic                   new_enqueue_hold;
  logic                   new_allocate;
  logic                   item_request;
  logic                   item_probe;
  logic [3:0]             probe_used;
  logic [3:0]             grant_used;
  logic [3:0]             probe_returned;
  logic [3:0]             probe_left;
  logic [3:0]             grant_returned;
  logic [3:0]             grant_left;

  // Candidate
  assign select_replay    = replay_valid;
  assign select_operation = !replay_valid && operation_valid;
  assign select_new       = !replay_valid && !operation_valid && new_valid;
  assign match_line       = replay_request.line | new_request.line;
  assign read_enable      = replay_valid || (!operation_valid && new_valid);
  assign read_set         = match_line[SET_WIDTH-1:0];

  // Match summary
  always_comb begin
    line_index  = '0;
    hold_index  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      line_index = line_index | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{line_match[e]}});
      hold_index = hold_index | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{hold_match[e]}});
    end
  end

  assign line_hit    = |line_match;
  assign line_victim = |(line_match & victim);
  assign hold_hit    = |hold_match;

  always_comb begin
    replay_held = 1'b0;
    replay_open = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (replay_entry == ENTRY_WIDTH'(e)) begin
        replay_held = held[e];
        replay_open = hold_release[e];
      end
    end
  end

  // Resources: every item between MATCH and DECIDE holds one spare entry,
  // and new allocations leave one more free for the victims of replays.
  assign own_ok   = free_count >= (ENTRY_WIDTH + 1)'(spares) + (ENTRY_WIDTH + 1)'(1);
  assign alloc_ok = free_count >= (ENTRY_WIDTH + 1)'(spares) + (ENTRY_WIDTH + 1)'(3);
  assign probe_ok = probe_left < 4'(PROBE_CAPACITY);
  assign grant_ok = grant_left < 4'(GRANT_CAPACITY);

  // Replays. A hold that was closed after its release was selected keeps
  // the request on its list.
  assign own_admit     = select_replay && !replay_hold && !replay_held && own_ok && probe_ok && grant_ok;
  assign hold_relink   = select_replay && replay_hold && replay_open && !replay_held && line_hit && !line_victim && replay_from_list;
  assign hold_allocate = select_replay && replay_hold && replay_open && !replay_held && !line_hit && alloc_ok && probe_ok && grant_ok;

  // New requests
  assign new_enqueue_hold = select_new && hold_hit && slot_available;
  assign new_enqueue      = new_enqueue_hold || (select_new && !hold_hit && line_hit && !line_victim && slot_available);
  assign new_allocate     = select_new && !hold_hit && !line_hit && alloc_ok && probe_ok && grant_ok;
  assign new_taken        = new_enqueue || new_allocate;

  // Operations
  assign operation_taken = select_operation && (operation_kind != ITEM_RECOVER_PROBE || probe_ok);

  // Busy-line table commands
  assign alloc_valid       = new_allocate || hold_allocate;
  assign alloc_request     = replay_request | new_request;
  assign append_valid      = new_enqueue || hold_relink;
  assign append_target     = new_enqueue_hold ? hold_match : line_match;
  assign append_slot       = hold_relink ? replay_slot : free_slot;
  assign pop_valid         = (own_admit || hold_relink || hold_allocate) && replay_from_list;
  assign pop_entry         = replay_entry;
  assign admit_valid       = own_admit;
  assign admit_entry       = replay_entry;
  assign hold_self_valid   = hold_allocate && !replay_from_list;
  assign hold_self_entry   = replay_entry;
  assign replay_done_valid = replay_valid;
  assign replay_done_entry = replay_entry;

  // Pending-request table commands
  assign slot_take          = new_enqueue;
  assign slot_payload       = new_request;
  assign slot_release       = (own_admit || hold_allocate) && replay_from_list;
  assign slot_release_index = replay_slot;
  assign link_valid         = append_valid && (new_enqueue_hold ? hold_list_valid : line_list_valid);
  assign link_from          = new_enqueue_hold ? hold_tail : line_tail;
  assign link_to            = append_slot;

  // Item entering READ
  assign item_request = own_admit || hold_allocate || new_allocate;
  assign item_probe   = item_request || (operation_taken && operation_kind == ITEM_RECOVER_PROBE);

  always_comb begin
    match_item            = '0;
    match_item.valid      = item_request || operation_taken;
    match_item.kind       = item_request ? ITEM_REQUEST : operation_kind;
    match_item.request    = select_operation ? operation_request : alloc_request;
    match_item.entry      = select_operation ? operation_entry : (own_admit ? replay_entry : free_low);
    match_item.hold_hit   = item_request && hold_hit;
    match_item.hold_entry = hold_index;
    match_item.park       = item_request && mark_valid && match_line[SET_WIDTH-1:0] == mark_set;
  end

  // Probe and grant queue slots, reserved here and returned after the port;
  // the late MATCH decision only selects between precomputed counts
  assign probe_returned = probe_used - 4'(probe_release) - 4'(probe_transfer);
  assign grant_returned = grant_used + 4'(grant_arbiter_take) - 4'(grant_release) - 4'(grant_transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_used <= 4'd0;
      grant_used <= 4'd0;
    end else begin
      probe_used <= item_probe ? probe_returned + 4'd1 : probe_returned;
      grant_used <= item_request ? grant_returned + 4'd1 : grant_returned;
    end
  end

  // Places that return in this cycle count at once, because an admitted
  // request needs its place only at OUT and a moved grant one cycle later.
  // The returns come from flops.
  assign probe_left = probe_used - 4'(probe_release) - 4'(probe_transfer);
  assign grant_left = grant_used - 4'(grant_release) - 4'(grant_transfer);

  // The arbiter moves a grant whose acknowledges are in only while a place
  // is left for MATCH beside it
  assign grant_arbiter_space = grant_left < 4'(GRANT_CAPACITY - 1);

  // A stream of requests without probes can keep every place in use. Once
  // a waiting grant has found no place for GRANT_PATIENCE cycles, DECIDE
  // makes the grants that it would send at once wait in their BLT entries
  // instead, until the arbiter has moved a waiting grant into the place
  // that each leaves: the wait passes on to later grants, and requests are
  // still taken at one per cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_wait_count <= '0;
      grant_yield      <= 1'b0;
    end else if (!grant_waiting || grant_arbiter_take) begin
      grant_wait_count <= '0;
      grant_yield      <= 1'b0;
    end else if (grant_wait_count != 8'(GRANT_PATIENCE)) begin
      grant_wait_count <= grant_wait_count + 8'd1;
      grant_yield      <= grant_wait_count == 8'(GRANT_PATIENCE - 1);
    end
  end

  assign grant_defer = grant_yield;

endmodule
