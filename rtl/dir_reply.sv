// ----------------------------------------------------------------------------
// dir_reply.sv  Reply collector and grant arbiter
// ----------------------------------------------------------------------------

module dir_reply
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_done,

  // East edge
  input  logic                   net_reply_valid,
  input  logic [31:0]            net_reply_data,
  output logic                   net_reply_ready,

  // Acknowledges
  input  logic [ENTRIES-1:0]     waits_ack,
  output logic                   ack_valid,
  output logic [ENTRY_WIDTH-1:0] ack_entry,

  // Reports
  input  logic                   collecting,
  input  logic [ENTRY_WIDTH-1:0] collect_entry,
  input  logic [CORES-1:0]       core_last,
  output logic                   report_valid,
  output logic [2:0]             report_core,
  output logic [TAG_WIDTH-1:0]   report_tag,
  output logic [1:0]             report_state,
  output logic                   report_last,
  input  logic                   report_error,
  input  logic [3:0]             report_error_code,

  // Protocol errors of this reply
  output logic                   reply_error,
  output logic [3:0]             reply_error_code,
  output logic [ENTRY_WIDTH-1:0] reply_error_entry,
  output logic [2:0]             reply_error_core,

  // Grant arbiter
  input  logic [ENTRIES-1:0]     grant_pending,
  input  logic                   read_port_busy,
  input  logic                   grant_space,
  output logic                   grant_take,
  output logic [ENTRIES-1:0]     grant_select,
  output logic [ENTRY_WIDTH-1:0] grant_entry,
  input  logic [LINE_WIDTH-1:0]  read_line,
  input  logic [15:0]            read_l2_tag,
  input  logic [2:0]             read_core,
  input  logic [1:0]             read_grant_kind,
  input  logic                   read_grant_source,
  output logic                   arbiter_grant_valid,
  output grant_t                 arbiter_grant
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic                   captured_valid;
  logic [31:0]            captured;
  logic [2:0]             core;
  logic [1:0]             kind;
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   entry_waits;
  logic                   is_ack;
  logic                   is_report;
  logic                   stray_ack;
  logic                   stray_report;
  logic                   report_open;
  logic                   reserved_kind;
  logic [ENTRIES-1:0]     upper;
  logic [ENTRIES-1:0]     upper_below [LEVELS+1];
  logic [ENTRIES-1:0]     any_below   [LEVELS+1];
  logic [ENTRIES-1:0]     upper_first;
  logic [ENTRIES-1:0]     any_first;
  logic [ENTRIES-1:0]     chosen;
  logic [ENTRIES-1:0]     above;
  logic [ENTRIES-1:0]     above_q;

  // Capture at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      net_reply_ready <= 1'b0;
      captured_valid  <= 1'b0;
    end else begin
      net_reply_ready <= init_done;
      captured_valid  <= net_reply_valid && net_reply_ready;
    end
  end

  always_ff @(posedge clk) begin
    captured <= net_reply_data;
  end

  // Reply fields
  assign core        = captured[2:0];
  assign kind        = captured[4:3];
  assign entry       = captured[10:5];

  always_comb begin
    entry_waits = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry == ENTRY_WIDTH'(e)) begin
        entry_waits = waits_ack[e];
      end
    end
  end

  assign is_ack        = captured_valid && kind == REPLY_ACK;
  assign is_report     = captured_valid && kind == REPLY_REPORT;
  assign reserved_kind = captured_valid && kind != REPLY_ACK && kind != REPLY_REPORT;
  assign stray_ack     = is_ack && !entry_waits;
  // A core's reports are merged up to its last; a later one is stray
  assign report_open   = collecting && entry == collect_entry && !core_last[core];
  assign stray_report  = is_report && !report_open;

  // Acknowledge counting by entry index
  assign ack_valid = is_ack && entry_waits;
  assign ack_entry = entry;

  // Reports to the rebuild buffer
  assign report_valid = is_report && report_open;
  assign report_core  = core;
  assign report_tag   = captured[26:11];
  assign report_state = captured[28:27];
  assign report_last  = captured[29];

  // Protocol errors 1, 2, 3, 5 and 6
  always_comb begin
    reply_error       = stray_ack || stray_report || reserved_kind || report_error;
    reply_error_code  = report_error_code;
    reply_error_entry = entry;
    reply_error_core  = core;
    if (stray_ack) begin
      reply_error_code = ERROR_STRAY_ACK;
    end else if (stray_report) begin
      reply_error_code = ERROR_STRAY_REPORT;
    end else if (reserved_kind) begin
      reply_error_code = ERROR_RESERVED_REPLY;
    end
  end

  // Grant arbiter: round robin over finished transactions, using the table's
  // read port when no replay needs it. Whether a lower entry is pending is a
  // prefix OR in log2(ENTRIES) levels, not a chain through every entry.
  assign upper = grant_pending & above_q;

  always_comb begin
    upper_below[0] = upper << 1;
    any_below[0]   = grant_pending << 1;
    for (int level = 1; level <= LEVELS; level++) begin
      upper_below[level] = upper_below[level-1] | (upper_below[level-1] << (1 << (level - 1)));
      any_below[level]   = any_below[level-1] | (any_below[level-1] << (1 << (level - 1)));
    end
  end

  assign upper_first  = upper & ~upper_below[LEVELS];
  assign any_first    = grant_pending & ~any_below[LEVELS];
  assign chosen       = |upper ? upper_first : any_first;
  assign grant_select = chosen;
  assign above        = |upper ? upper_below[LEVELS] : any_below[LEVELS];

  always_comb begin
    grant_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      grant_entry = grant_entry | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{chosen[e]}});
    end
  end

  assign grant_take = |grant_pending && !read_port_busy && grant_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_q             <= '0;
      arbiter_grant_valid <= 1'b0;
    end else begin
      if (grant_take) begin
        above_q <= above;
      end
      arbiter_grant_valid <= grant_take;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_take) begin
      arbiter_grant.entry  <= grant_entry;
      arbiter_grant.line   <= read_line;
      arbiter_grant.l2_tag <= read_l2_tag;
      arbiter_grant.source <= read_grant_source;
      arbiter_grant.core   <= read_core;
      arbiter_grant.kind   <= read_grant_kind;
    end
  end

endmodule
