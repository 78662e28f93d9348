// ----------------------------------------------------------------------------
// dir_recovery.sv  Set-recovery engine and rebuild buffer
// ----------------------------------------------------------------------------

module dir_recovery
  import dir_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Holds found at DECIDE
  input  logic                   hold_push,
  input  logic [ENTRY_WIDTH-1:0] hold_push_entry,
  input  logic [SET_WIDTH-1:0]   hold_push_set,
  output logic                   hold_space,

  // Busy-line table
  output logic [SET_WIDTH-1:0]   recovery_set,
  input  logic                   set_active,
  input  logic                   compare_busy,
  output logic                   release_held,

  // Operations at MATCH
  output logic                   operation_valid,
  output logic [1:0]             operation_kind,
  output request_t               operation_request,
  output logic [ENTRY_WIDTH-1:0] operation_entry,
  input  logic                   operation_taken,

  // Ways of the busy lines of the set, placed again by the rebuild
  output logic                   rebuild_clear,
  output logic                   rebuild_valid,
  output logic [TAG_WIDTH-1:0]   rebuild_tag,
  output logic [2:0]             rebuild_way,

  // Reports
  output logic                   collecting,
  output logic [ENTRY_WIDTH-1:0] collect_entry,
  output logic [CORES-1:0]       core_last,
  input  logic                   report_valid,
  input  logic [2:0]             report_core,
  input  logic [TAG_WIDTH-1:0]   report_tag,
  input  logic [1:0]             report_state,
  input  logic                   report_last,
  output logic                   report_error,
  output logic [3:0]             report_error_code,

  // Status
  output logic                   recovery_active,
  output logic                   recovery_done
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    PROBE,
    COLLECT,
    WRITE,
    RELEASE
  } engine_state_t;

  engine_state_t          state;
  logic [ENTRY_WIDTH-1:0] fifo_entry [HOLD_DEPTH];
  logic [SET_WIDTH-1:0]   fifo_set   [HOLD_DEPTH];
  logic [1:0]             fifo_read;
  logic [1:0]             fifo_write;
  logic [2:0]             fifo_count;
  logic                   fifo_pop;
  logic [2:0]             write_way;
  logic [3:0]             tag_count;
  logic [CORES-1:0]       last_seen;
  logic [TAG_WIDTH-1:0]   buffer_tag      [WAYS];
  logic [1:0]             buffer_state    [WAYS];
  logic [CORES-1:0]       buffer_presence [WAYS];
  logic [WAYS-1:0]        buffer_match;
  logic                   report_holds;
  logic                   report_known;
  logic                   report_conflict;
  logic [WAYS-1:0]        buffer_exclusive;
  logic [CORES-1:0]       report_bit;
  logic                   buffer_full;

  // Hold queue, in the order found
  assign hold_space    = fifo_count < 3'(HOLD_DEPTH);
  assign recovery_set  = fifo_set[fifo_read];
  assign collect_entry = fifo_entry[fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (hold_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(hold_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_push) begin
      fifo_entry[fifo_write] <= hold_push_entry;
      fifo_set[fifo_write]   <= hold_push_set;
    end
  end

  // Sequence
  assign fifo_pop        = state == RELEASE && !compare_busy;
  assign release_held    = fifo_pop;
  assign recovery_done   = fifo_pop;
  assign collecting      = state == COLLECT;
  assign core_last       = last_seen;
  assign recovery_active = state != IDLE || fifo_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      write_way <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (fifo_count != 3'd0) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!compare_busy && !set_active) begin
            state <= PROBE;
          end
        end
        PROBE: begin
          if (operation_taken) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (&last_seen) begin
            state     <= WRITE;
            write_way <= '0;
          end
        end
        WRITE: begin
          if (operation_taken) begin
            write_way <= write_way + 3'd1;
            if (write_way == 3'd7) begin
              state <= RELEASE;
            end
          end
        end
        default: begin
          if (!compare_busy) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Recovery probe and rebuild writes, which carry their entry in the
  // request fields
  always_comb begin
    operation_valid   = state == PROBE || state == WRITE;
    operation_kind    = state == PROBE ? ITEM_RECOVER_PROBE : ITEM_REBUILD_WRITE;
    operation_entry   = fifo_entry[fifo_read];
    operation_request = '0;
    operation_request.line[SET_WIDTH-1:0] = recovery_set;
    if (state == WRITE && 4'(write_way) < tag_count) begin
      operation_request.line[LINE_WIDTH-1:SET_WIDTH] = buffer_tag[write_way];
      operation_request.l2_tag[CORES-1:0]            = buffer_presence[write_way];
      operation_request.opcode                       = buffer_state[write_way];
    end
    operation_request.core = write_way;
  end

  // The rebuild writes the reported tags into ways 0 upward, in the order
  // their reports came, so a busy line of the set can change its way. The
  // probe clears the ways that the busy-line table records for the set, and
  // each write of a tag gives its line's entry the way written.
  assign rebuild_clear = state == PROBE && operation_taken;
  assign rebuild_valid = state == WRITE && operation_taken && 4'(write_way) < tag_count;
  assign rebuild_tag   = buffer_tag[write_way];
  assign rebuild_way   = write_way;

  // Report merge by tag
  assign report_holds = report_valid && (report_state == STATE_SHARED || report_state == STATE_EXCLUSIVE);
  assign report_bit   = CORES'(1) << report_core;
  assign buffer_full  = tag_count == 4'(WAYS);

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      buffer_match[i]     = 4'(i) < tag_count && buffer_tag[i] == report_tag;
      buffer_exclusive[i] = buffer_state[i] == STATE_EXCLUSIVE;
    end
  end

  // Two reports of one tag conflict when either is exclusive
  assign report_known    = |buffer_match;
  assign report_conflict = report_known && (|(buffer_match & buffer_exclusive) || report_state == STATE_EXCLUSIVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= '0;
      last_seen <= '0;
    end else begin
      if (state == PROBE) begin
        tag_count <= '0;
        last_seen <= '0;
      end
      if (report_holds && !report_known && !buffer_full) begin
        tag_count <= tag_count + 4'd1;
      end
      if (report_valid && report_last) begin
        last_seen[report_core] <= 1'b1;
      end
    end
  end

  // More than eight tags, or two reports of one tag with an exclusive one
  assign report_error      = report_holds && ((!report_known && buffer_full) || report_conflict);
  assign report_error_code = report_conflict ? ERROR_REPORT_CONFLICT : ERROR_TAG_OVERFLOW;

  // Rebuild buffer, one clock gate per entry
  for (genvar i = 0; i < WAYS; i++) begin : g_buffer
    logic allocate_here;
    logic merge_here;
    logic                 buffer_clk;
    logic [TAG_WIDTH-1:0] stored_tag;
    logic [1:0]           stored_state;
    logic [CORES-1:0]     stored_presence;

    assign allocate_here = report_holds && !report_known && !buffer_full && tag_count == 4'(i);
    assign merge_here    = report_holds && buffer_match[i];

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_here || merge_here),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (allocate_here) begin
        stored_tag      <= report_tag;
        stored_state    <= report_state;
        stored_presence <= report_bit;
      end else begin
        stored_state    <= STATE_SHARED;
        stored_presence <= stored_presence | report_bit;
      end
    end

    assign buffer_tag[i]      = stored_tag;
    assign buffer_state[i]    = stored_state;
    assign buffer_presence[i] = stored_presence;
  end

endmodule
