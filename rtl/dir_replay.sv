// ----------------------------------------------------------------------------
// dir_replay.sv  Replay selection and replay register
// ----------------------------------------------------------------------------

module dir_replay
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Busy-line table
  input  logic [ENTRIES-1:0]     candidate,
  input  logic [ENTRIES-1:0]     self_pending,
  input  logic [ENTRIES-1:0]     head_ram,
  input  logic [ENTRIES-1:0]     hold,
  output logic                   select_valid,
  output logic [ENTRIES-1:0]     select,
  input  logic [SLOT_WIDTH-1:0]  head,
  output logic                   self_read_valid,
  output logic [ENTRY_WIDTH-1:0] self_read_entry,
  input  request_t               self_read_request,

  // Pending-request table
  input  logic                   write_busy,
  input  logic                   write_ram,
  output logic                   read_valid,
  output logic [SLOT_WIDTH-1:0]  read_slot,
  input  request_t               read_payload,

  // Replay register at MATCH
  output logic                   replay_valid,
  output logic                   replay_next,
  output logic [ENTRY_WIDTH-1:0] replay_entry,
  output logic                   replay_hold,
  output logic                   replay_from_list,
  output logic [SLOT_WIDTH-1:0]  replay_slot,
  output request_t               replay_request
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]     eligible;
  logic [ENTRIES-1:0]     upper_below [LEVELS+1];
  logic [ENTRIES-1:0]     any_below   [LEVELS+1];
  logic [ENTRIES-1:0]     upper;
  logic [ENTRIES-1:0]     upper_first;
  logic [ENTRIES-1:0]     any_first;
  logic [ENTRIES-1:0]     choice;
  logic                   choice_valid;
  logic [ENTRIES-1:0]     above;
  logic [ENTRIES-1:0]     above_q;
  logic                   upper_valid;
  logic [ENTRIES-1:0]     choice_q;
  logic                   choice_valid_q;
  logic [ENTRY_WIDTH-1:0] choice_index;
  logic [ENTRY_WIDTH-1:0] choice_index_q;
  logic                   chosen_candidate;
  logic                   chosen_self;
  logic                   chosen_hold;
  logic                   chosen_head_ram;
  logic                   issue;
  logic                   issue_valid_q;
  logic [ENTRY_WIDTH-1:0] issue_entry_q;
  logic                   issue_hold_q;
  logic                   issue_from_list_q;
  logic [SLOT_WIDTH-1:0]  issue_slot_q;

  // The round robin chooses one cycle ahead of the issue, so that the RAM
  // read starts from a register and not from the entries' flags. The entry
  // chosen last is left out where it issues now; one whose list head waits
  // for its macro is chosen again. choice_q is one-hot, so each entry's own
  // flags tell whether it issues.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      eligible[e] = candidate[e] &&
                    !(choice_q[e] && (self_pending[e] || !(write_busy && head_ram[e] == write_ram)));
      upper[e]    = eligible[e] && above_q[e];
    end
  end

  // Round robin from the entry after the last one chosen, one-hot. Whether
  // a lower entry is pending is a prefix OR in log2(ENTRIES) levels, not a
  // chain through every entry.
  always_comb begin
    upper_below[0] = upper << 1;
    any_below[0]   = eligible << 1;
    for (int level = 1; level <= LEVELS; level++) begin
      upper_below[level] = upper_below[level-1] | (upper_below[level-1] << (1 << (level - 1)));
      any_below[level]   = any_below[level-1] | (any_below[level-1] << (1 << (level - 1)));
    end
  end

  assign upper_first  = upper & ~upper_below[LEVELS];
  assign any_first    = eligible & ~any_below[LEVELS];
  assign upper_valid  = |upper;
  assign choice       = upper_valid ? upper_first : any_first;
  assign choice_valid = |eligible;

  // Entries above the one chosen, the start of the next round
  assign above = upper_valid ? upper_below[LEVELS] : any_below[LEVELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_q        <= '0;
      choice_q       <= '0;
      choice_valid_q <= 1'b0;
    end else begin
      if (choice_valid) begin
        above_q <= above;
      end
      choice_q       <= choice;
      choice_valid_q <= choice_valid;
    end
  end

  always_comb begin
    choice_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      choice_index = choice_index | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{choice[e]}});
    end
  end

  always_ff @(posedge clk) begin
    choice_index_q <= choice_index;
  end

  // Issue of the chosen entry while it is still a candidate: RAM read of
  // the list head, or the entry's own request. A list head in the RAM that
  // is being written waits, and the entry is chosen again.
  always_comb begin
    chosen_candidate = 1'b0;
    chosen_self      = 1'b0;
    chosen_hold      = 1'b0;
    chosen_head_ram  = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      chosen_candidate = chosen_candidate || (choice_q[e] && candidate[e]);
      chosen_self      = chosen_self || (choice_q[e] && self_pending[e]);
      chosen_hold      = chosen_hold || (choice_q[e] && hold[e]);
      chosen_head_ram  = chosen_head_ram || (choice_q[e] && head_ram[e]);
    end
  end

  assign issue        = choice_valid_q && chosen_candidate && (chosen_self || !(write_busy && chosen_head_ram == write_ram));
  assign select_valid = issue;
  assign select       = choice_q;
  assign read_valid   = issue && !chosen_self;
  assign read_slot    = head;

  // An entry's own request is read from the table one cycle after the
  // issue, when the RAM data of a list head arrive
  assign self_read_valid = issue_valid_q && !issue_from_list_q;
  assign self_read_entry = issue_entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      replay_valid  <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      replay_valid  <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_entry_q     <= choice_index_q;
      issue_hold_q      <= chosen_hold;
      issue_from_list_q <= !chosen_self;
      issue_slot_q      <= head;
    end
  end

  // Replay register, valid in the next cycle when an issue is made now
  assign replay_next = issue_valid_q;

  always_ff @(posedge clk) begin
    if (issue_valid_q) begin
      replay_entry     <= issue_entry_q;
      replay_hold      <= issue_hold_q;
      replay_from_list <= issue_from_list_q;
      replay_slot      <= issue_slot_q;
    end
  end

  // The request is clear while no replay is valid, so that MATCH merges it
  // with the new request by an OR alone
  always_ff @(posedge clk) begin
    if (!issue_valid_q) begin
      replay_request <= '0;
    end else if (issue_from_list_q) begin
      replay_request <= read_payload;
    end else begin
      replay_request <= self_read_request;
    end
  end

endmodule
