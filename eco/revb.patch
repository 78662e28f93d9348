Rev B of the directory slice: the background scrubber, as a patch to the
frozen Rev A RTL in rtl/. Generated with git diff between rtl/
and the edited copy; eco/revb.mk applies it (make revb-rtl).

diff --git a/rtl/dir_blt.sv b/rtl/dir_blt.sv
index da38ca7..7817cbd 100644
--- a/rtl/dir_blt.sv
+++ b/rtl/dir_blt.sv
@@ -15,6 +15,8 @@ module dir_blt
   input  logic [LINE_WIDTH-1:0]  match_line,
   output logic [ENTRIES-1:0]     line_match,
   output logic [ENTRIES-1:0]     hold_match,
+  input  logic [SET_WIDTH-1:0]   scrub_set,
+  output logic [ENTRIES-1:0]     scrub_hold_match,
   output logic [ENTRIES-1:0]     victim,
   output logic [ENTRIES-1:0]     hold,
   output logic [ENTRIES-1:0]     hold_release,
@@ -63,6 +65,7 @@ module dir_blt
   input  logic                   victim_valid,
   input  logic [LINE_WIDTH-1:0]  victim_line,
   input  logic [2:0]             victim_way,
+  input  logic                   victim_hold,
   input  logic                   acks_valid,
   input  logic [ENTRY_WIDTH-1:0] acks_entry,
   input  logic [3:0]             acks_count,
@@ -175,6 +178,14 @@ module dir_blt
     end
   end
 
+  // The scrub's set has a hold compare of its own, so that the line that
+  // the request compares see does not wait for the choice of the scrub
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      scrub_hold_match[e] = busy[e] && is_hold[e] && request[e].line[SET_WIDTH-1:0] == scrub_set;
+    end
+  end
+
   // The recovery engine tests its set only while DECIDE does not mark, so
   // its own compares keep DECIDE's late mark strobe off the engine's state
   always_comb begin
@@ -358,19 +369,20 @@ module dir_blt
           acks[e]           <= 4'd0;
         end
 
-        // Victim allocation at DECIDE
+        // Victim allocation at DECIDE, or the set hold of a scrub, which
+        // has no request of its own
         if (victim_here[e]) begin
           busy[e]           <= 1'b1;
-          is_hold[e]        <= 1'b0;
-          is_victim[e]      <= 1'b1;
-          decided[e]        <= 1'b1;
+          is_hold[e]        <= victim_hold;
+          is_victim[e]      <= !victim_hold;
+          decided[e]        <= !victim_hold;
           grant_wait[e]     <= 1'b0;
           grant_ready[e]    <= 1'b0;
           replay_pending[e] <= 1'b0;
           self_pending[e]   <= 1'b0;
-          held_flag[e]      <= 1'b0;
+          held_flag[e]      <= victim_hold;
           wait_end[e]       <= 1'b0;
-          way_valid[e]      <= 1'b1;
+          way_valid[e]      <= !victim_hold;
           list_valid[e]     <= 1'b0;
           acks[e]           <= 4'd0;
         end
diff --git a/rtl/dir_decide.sv b/rtl/dir_decide.sv
index 578c702..d825b98 100644
--- a/rtl/dir_decide.sv
+++ b/rtl/dir_decide.sv
@@ -46,6 +46,7 @@ module dir_decide
   output logic                   victim_valid,
   output logic [LINE_WIDTH-1:0]  victim_line,
   output logic [2:0]             victim_way,
+  output logic                   victim_hold,
   output logic                   rehold_valid,
   output logic                   set_hold_valid,
   output logic [ENTRY_WIDTH-1:0] set_hold_entry,
@@ -81,7 +82,15 @@ module dir_decide
   output logic [2:0]             uncorrectable_way,
   output logic                   opcode_error,
   output logic [ENTRY_WIDTH-1:0] opcode_error_entry,
-  output logic [2:0]             opcode_error_core
+  output logic [2:0]             opcode_error_core,
+
+  // Scrub result
+  output logic                   scrub_done,
+  output logic                   scrub_repeat,
+  output logic [2:0]             scrub_next_way,
+  output logic                   scrub_corrected,
+  output logic                   scrub_uncorrectable,
+  output logic [2:0]             scrub_log_way
 );
 
   request_t             request;
@@ -91,6 +100,7 @@ module dir_decide
   logic                 is_request;
   logic                 is_probe_item;
   logic                 is_write_item;
+  logic                 is_scrub;
 
   lane_result_t         way_result [WAYS];
   logic [WAYS-1:0]      forwarded;
@@ -161,6 +171,15 @@ module dir_decide
   logic                 evict_victim;
   logic                 writeback;
 
+  logic                 scrub_skip;
+  logic                 scrub_hold;
+  logic                 scrub_retry;
+  logic                 scrub_rewrite;
+  logic                 scrub_more;
+  logic [WAYS-1:0]      scrub_ways;
+  logic [2:0]           scrub_way;
+  logic [2:0]           rewrite_way;
+
   // Item fields
   assign request       = stage_decide.request;
   assign set           = request.line[SET_WIDTH-1:0];
@@ -169,6 +188,7 @@ module dir_decide
   assign is_request    = stage_decide.valid && stage_decide.kind == ITEM_REQUEST;
   assign is_probe_item = stage_decide.valid && stage_decide.kind == ITEM_RECOVER_PROBE;
   assign is_write_item = stage_decide.valid && stage_decide.kind == ITEM_REBUILD_WRITE;
+  assign is_scrub      = stage_decide.valid && stage_decide.kind == ITEM_SCRUB;
 
   assign update = '{valid: update_valid_q, set: update_set_q, way: update_way_q, entry: update_entry_q};
 
@@ -429,6 +449,27 @@ module dir_decide
   // Corrected entry written back when the request writes no way
   assign writeback = (normal || way_retry) && !update_valid && correct_writeback && |corrected_ways;
 
+  // Scrub: skip a set that has a set hold, start a recovery on an
+  // uncorrectable entry, else rewrite the lowest corrected way from the
+  // scrub's first way on
+  assign scrub_skip    = is_scrub && (stage_decide.park || hold_alive);
+  assign scrub_hold    = is_scrub && !scrub_skip && any_bad && hold_space;
+  assign scrub_retry   = is_scrub && !scrub_skip && any_bad && !hold_space;
+  assign scrub_ways    = corrected_ways & (8'hFF << request.core);
+  assign scrub_rewrite = is_scrub && !scrub_skip && !any_bad && |scrub_ways;
+  assign scrub_more    = |(scrub_ways & (scrub_ways - 8'd1));
+
+  always_comb begin
+    scrub_way = '0;
+    for (int w = WAYS - 1; w >= 0; w--) begin
+      if (scrub_ways[w]) begin
+        scrub_way = 3'(w);
+      end
+    end
+  end
+
+  assign rewrite_way = is_scrub ? scrub_way : corrected_first;
+
   // Busy-line table commands
   assign decide_valid        = is_request;
   assign decide_entry        = stage_decide.entry;
@@ -443,15 +484,16 @@ module dir_decide
   assign decide_grant_wait   = grant_later;
   assign decide_grant_kind   = grant_kind;
   assign decide_grant_source = grant_source;
-  assign victim_valid        = normal && evict_victim;
+  assign victim_valid        = (normal && evict_victim) || scrub_hold;
+  assign victim_hold         = scrub_hold;
   assign victim_line         = {way_result[free_victim_way].entry.tag, set};
   assign victim_way          = free_victim_way;
   assign rehold_valid        = rehold;
   assign set_hold_valid      = hold_alive;
   assign set_hold_entry      = item_hold_entry;
-  assign mark_valid          = create || rehold;
+  assign mark_valid          = create || rehold || scrub_hold;
   assign mark_set            = set;
-  assign mark_hold_entry     = create ? stage_decide.entry : item_hold_entry;
+  assign mark_hold_entry     = create ? stage_decide.entry : (scrub_hold ? free_high : item_hold_entry);
 
   // The requests behind in READ and CHECK take a new closed hold one cycle
   // later, off the DECIDE path
@@ -486,8 +528,9 @@ module dir_decide
       uncorrectable_event <= 1'b0;
       opcode_error        <= 1'b0;
       closed_q            <= 1'b0;
+      scrub_done          <= 1'b0;
     end else begin
-      update_valid_q      <= is_write_item || ((normal && update_valid) || writeback);
+      update_valid_q      <= is_write_item || ((normal && update_valid) || writeback) || scrub_rewrite;
       ahead_valid_q       <= normal && take_way_valid;
       out_probe_valid     <= is_probe_item || (normal && probe_valid);
       out_grant_valid     <= normal && grant_now && !grant_defer;
@@ -495,9 +538,10 @@ module dir_decide
       probe_release       <= is_request && !(normal && probe_valid);
       grant_release       <= is_request && !(normal && grant_now && !grant_defer);
       corrected_event     <= is_request && |corrected_ways;
-      uncorrectable_event <= create || rehold;
+      uncorrectable_event <= create || rehold || scrub_hold;
       opcode_error        <= normal && request.opcode == OP_RESERVED;
       closed_q            <= decide_block;
+      scrub_done          <= is_scrub;
     end
   end
 
@@ -508,9 +552,9 @@ module dir_decide
       update_entry_q.tag      <= tag;
       update_entry_q.state    <= request.opcode;
       update_entry_q.presence <= request.l2_tag[CORES-1:0];
-    end else if (writeback) begin
-      update_way_q   <= corrected_first;
-      update_entry_q <= way_result[corrected_first].entry;
+    end else if (writeback || scrub_rewrite) begin
+      update_way_q   <= rewrite_way;
+      update_entry_q <= way_result[rewrite_way].entry;
     end else begin
       update_way_q   <= update_way;
       update_entry_q <= update_entry;
@@ -540,6 +584,12 @@ module dir_decide
     uncorrectable_way  <= bad_first;
     opcode_error_entry <= stage_decide.entry;
     opcode_error_core  <= request.core;
+
+    scrub_repeat        <= scrub_retry || (scrub_rewrite && scrub_more);
+    scrub_next_way      <= scrub_retry ? request.core : scrub_way + 3'd1;
+    scrub_corrected     <= scrub_rewrite;
+    scrub_uncorrectable <= scrub_hold;
+    scrub_log_way       <= scrub_rewrite ? scrub_way : bad_first;
   end
 
 endmodule
diff --git a/rtl/dir_match.sv b/rtl/dir_match.sv
index a2bbd89..9bb1d53 100644
--- a/rtl/dir_match.sv
+++ b/rtl/dir_match.sv
@@ -25,6 +25,13 @@ module dir_match
   input  logic [ENTRY_WIDTH-1:0] operation_entry,
   output logic                   operation_taken,
 
+  // Scrub, in cycles with nothing else to do
+  input  logic                   scrub_valid,
+  input  logic [SET_WIDTH-1:0]   scrub_set,
+  input  logic [2:0]             scrub_way,
+  output logic                   scrub_taken,
+  input  logic [ENTRIES-1:0]     scrub_hold_match,
+
   // New requests from the skid buffer, all zeros while a replay is valid
   input  logic                   new_valid,
   input  request_t               new_request,
@@ -71,6 +78,7 @@ module dir_match
   // Directory read, speculative
   output logic                   read_enable,
   output logic [SET_WIDTH-1:0]   read_set,
+  output logic                   request_read,
 
   // Stages behind MATCH
   input  logic [2:0]             spares,
@@ -96,6 +104,10 @@ module dir_match
   logic                   select_replay;
   logic                   select_operation;
   logic                   select_new;
+  logic                   select_scrub;
+  request_t               scrub_request;
+  logic                   scrub_hold_hit;
+  logic [ENTRY_WIDTH-1:0] scrub_hold_index;
   logic                   line_hit;
   logic                   line_victim;
   logic [ENTRY_WIDTH-1:0] line_index;
@@ -128,23 +140,32 @@ module dir_match
   assign select_replay    = replay_valid;
   assign select_operation = !replay_valid && operation_valid;
   assign select_new       = !replay_valid && !operation_valid && new_valid;
+  assign select_scrub     = !replay_valid && !operation_valid && !new_valid && scrub_valid;
+  // The line that the busy-line table compares is the request's alone; the
+  // scrub's set goes only to the directory read and to compares of its own,
+  // so that the choice of the scrub, which waits for the recovery engine's
+  // operation, stays off the compares (path report of run grt-revb-r8).
   assign match_line       = replay_request.line | new_request.line;
-  assign read_enable      = replay_valid || (!operation_valid && new_valid);
-  assign read_set         = match_line[SET_WIDTH-1:0];
+  assign request_read     = replay_valid || (!operation_valid && new_valid);
+  assign read_enable      = request_read || select_scrub;
+  assign read_set         = select_scrub ? scrub_set : match_line[SET_WIDTH-1:0];
 
   // Match summary
   always_comb begin
-    line_index  = '0;
-    hold_index  = '0;
+    line_index       = '0;
+    hold_index       = '0;
+    scrub_hold_index = '0;
     for (int e = 0; e < ENTRIES; e++) begin
-      line_index = line_index | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{line_match[e]}});
-      hold_index = hold_index | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{hold_match[e]}});
+      line_index       = line_index | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{line_match[e]}});
+      hold_index       = hold_index | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{hold_match[e]}});
+      scrub_hold_index = scrub_hold_index | (ENTRY_WIDTH'(e) & {ENTRY_WIDTH{scrub_hold_match[e]}});
     end
   end
 
   assign line_hit    = |line_match;
   assign line_victim = |(line_match & victim);
   assign hold_hit    = |hold_match;
+  assign scrub_hold_hit = |scrub_hold_match;
 
   always_comb begin
     replay_held = 1'b0;
@@ -179,6 +200,16 @@ module dir_match
   // Operations
   assign operation_taken = select_operation && (operation_kind != ITEM_RECOVER_PROBE || probe_ok);
 
+  // A scrub is admitted as a new line, because the spare entry that it holds
+  // becomes a set hold at DECIDE when it finds an uncorrectable entry
+  assign scrub_taken = select_scrub && alloc_ok;
+
+  always_comb begin
+    scrub_request      = '0;
+    scrub_request.line = {{TAG_WIDTH{1'b0}}, scrub_set};
+    scrub_request.core = scrub_way;
+  end
+
   // Busy-line table commands
   assign alloc_valid       = new_allocate || hold_allocate;
   assign alloc_request     = replay_request | new_request;
@@ -209,13 +240,14 @@ module dir_match
 
   always_comb begin
     match_item            = '0;
-    match_item.valid      = item_request || operation_taken;
-    match_item.kind       = item_request ? ITEM_REQUEST : operation_kind;
-    match_item.request    = select_operation ? operation_request : alloc_request;
+    match_item.valid      = item_request || operation_taken || scrub_taken;
+    match_item.kind       = item_request ? ITEM_REQUEST : (scrub_taken ? ITEM_SCRUB : operation_kind);
+    match_item.request    = select_operation ? operation_request : (select_scrub ? scrub_request : alloc_request);
     match_item.entry      = select_operation ? operation_entry : (own_admit ? replay_entry : free_low);
-    match_item.hold_hit   = item_request && hold_hit;
-    match_item.hold_entry = hold_index;
-    match_item.park       = item_request && mark_valid && match_line[SET_WIDTH-1:0] == mark_set;
+    match_item.hold_hit   = (item_request && hold_hit) || (scrub_taken && scrub_hold_hit);
+    match_item.hold_entry = select_scrub ? scrub_hold_index : hold_index;
+    match_item.park       = mark_valid && ((item_request && match_line[SET_WIDTH-1:0] == mark_set) ||
+                                           (scrub_taken && scrub_set == mark_set));
   end
 
   // Probe and grant queue slots, reserved here and returned after the port;
diff --git a/rtl/dir_pkg.sv b/rtl/dir_pkg.sv
index d5b995f..ff17805 100644
--- a/rtl/dir_pkg.sv
+++ b/rtl/dir_pkg.sv
@@ -58,6 +58,7 @@ package dir_pkg;
   localparam logic [1:0] ITEM_REQUEST       = 2'd0;
   localparam logic [1:0] ITEM_RECOVER_PROBE = 2'd1;
   localparam logic [1:0] ITEM_REBUILD_WRITE = 2'd2;
+  localparam logic [1:0] ITEM_SCRUB         = 2'd3;
 
   // Request as held in the skid buffer, the pending table and the busy-line table
   typedef struct packed {
@@ -86,7 +87,8 @@ package dir_pkg;
 
   // Item travelling from MATCH to DECIDE. Rebuild writes carry their entry in
   // the request fields: tag and set in line, presence in l2_tag, state in
-  // opcode and way in core.
+  // opcode and way in core. A scrub carries its set in line and its first
+  // way in core.
   typedef struct packed {
     logic                   valid;
     logic [1:0]             kind;
diff --git a/rtl/dir_recovery.sv b/rtl/dir_recovery.sv
index 4e2c569..c54991f 100644
--- a/rtl/dir_recovery.sv
+++ b/rtl/dir_recovery.sv
@@ -61,6 +61,9 @@ module dir_recovery
   } engine_state_t;
 
   engine_state_t          state;
+  engine_state_t          state_next;
+  (* keep *) logic        probe_q;
+  (* keep *) logic        write_q;
   logic [ENTRY_WIDTH-1:0] fifo_entry [HOLD_DEPTH];
   logic [SET_WIDTH-1:0]   fifo_set   [HOLD_DEPTH];
   logic [1:0]             fifo_read;
@@ -117,55 +120,75 @@ module dir_recovery
   assign core_last       = last_seen;
   assign recovery_active = state != IDLE || fifo_count != 3'd0;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      state     <= IDLE;
-      write_way <= '0;
-    end else begin
-      case (state)
-        IDLE: begin
-          if (fifo_count != 3'd0) begin
-            state <= WAIT;
-          end
+  always_comb begin
+    state_next = state;
+    case (state)
+      IDLE: begin
+        if (fifo_count != 3'd0) begin
+          state_next = WAIT;
         end
-        WAIT: begin
-          if (!compare_busy && !set_active) begin
-            state <= PROBE;
-          end
+      end
+      WAIT: begin
+        if (!compare_busy && !set_active) begin
+          state_next = PROBE;
         end
-        PROBE: begin
-          if (operation_taken) begin
-            state <= COLLECT;
-          end
+      end
+      PROBE: begin
+        if (operation_taken) begin
+          state_next = COLLECT;
         end
-        COLLECT: begin
-          if (&last_seen) begin
-            state     <= WRITE;
-            write_way <= '0;
-          end
+      end
+      COLLECT: begin
+        if (&last_seen) begin
+          state_next = WRITE;
         end
-        WRITE: begin
-          if (operation_taken) begin
-            write_way <= write_way + 3'd1;
-            if (write_way == 3'd7) begin
-              state <= RELEASE;
-            end
-          end
+      end
+      WRITE: begin
+        if (operation_taken && write_way == 3'd7) begin
+          state_next = RELEASE;
         end
-        default: begin
-          if (!compare_busy) begin
-            state <= IDLE;
-          end
+      end
+      default: begin
+        if (!compare_busy) begin
+          state_next = IDLE;
         end
-      endcase
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state     <= IDLE;
+      write_way <= '0;
+    end else begin
+      state <= state_next;
+      if (state == COLLECT && &last_seen) begin
+        write_way <= '0;
+      end else if (state == WRITE && operation_taken) begin
+        write_way <= write_way + 3'd1;
+      end
+    end
+  end
+
+  // The states that MATCH arbitrates on also stand in registers of their
+  // own, loaded with the next state, so that the wire from the engine can
+  // lie ahead of a register (path report of run grt-revb-r4). Synthesis
+  // would remove probe_q as a decode of the state without the keep.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      probe_q <= 1'b0;
+      write_q <= 1'b0;
+    end else begin
+      probe_q <= state_next == PROBE;
+      write_q <= state_next == WRITE;
     end
   end
 
   // Recovery probe and rebuild writes, which carry their entry in the
   // request fields
   always_comb begin
-    operation_valid   = state == PROBE || state == WRITE;
-    operation_kind    = state == PROBE ? ITEM_RECOVER_PROBE : ITEM_REBUILD_WRITE;
+    operation_valid   = probe_q || write_q;
+    operation_kind    = probe_q ? ITEM_RECOVER_PROBE : ITEM_REBUILD_WRITE;
     operation_entry   = fifo_entry[fifo_read];
     operation_request = '0;
     operation_request.line[SET_WIDTH-1:0] = recovery_set;
diff --git a/rtl/dir_registers.sv b/rtl/dir_registers.sv
index 9651ae1..0b6046e 100644
--- a/rtl/dir_registers.sv
+++ b/rtl/dir_registers.sv
@@ -34,7 +34,9 @@ module dir_registers (
   output logic [7:0]  inject_set,
   output logic [2:0]  inject_way,
   output logic [31:0] inject_mask,
-  input  logic        inject_applied
+  input  logic        inject_applied,
+  output logic        scrub_write,
+  input  logic [31:0] scrub_read_data
 );
 
   // Register map
@@ -51,6 +53,7 @@ module dir_registers (
   localparam logic [6:0]  ADDRESS_INJECT_TARGET        = 7'h0A;
   localparam logic [6:0]  ADDRESS_INJECT_MASK          = 7'h0B;
   localparam logic [6:0]  ADDRESS_REQUEST_COUNT        = 7'h0C;
+  localparam logic [3:0]  ADDRESS_SCRUB_BLOCK          = 4'h2;
 
   localparam logic [31:0] ID_VALUE                     = 32'h44495231;
   localparam logic [15:0] COUNT_LIMIT                  = 16'hFFFF;
@@ -67,6 +70,8 @@ module dir_registers (
   logic [11:0] last_uncorrectable;
   logic [13:0] last_protocol_error;
   logic [31:0] request_count;
+  logic        scrub_select;
+  logic [31:0] access_value;
 
   // Request from clk_ring
   dir_sync #(.RESET_VALUE(1'b0)) u_request_sync (
@@ -99,10 +104,16 @@ module dir_registers (
 
   always_ff @(posedge clk) begin
     if (register_read) begin
-      access_read_data <= read_value;
+      access_read_data <= access_value;
     end
   end
 
+  // Scrubber registers, 0x10 to 0x17. With scrub_select low every address
+  // is served exactly as in Rev A, which the revision miter relies on.
+  assign scrub_select = access_address[6:3] == ADDRESS_SCRUB_BLOCK;
+  assign scrub_write  = register_write && scrub_select;
+  assign access_value = scrub_select ? scrub_read_data : read_value;
+
   // Error counters
   assign count_clear[0] = register_write && (access_address == ADDRESS_CORRECTED_COUNT);
   assign count_clear[1] = register_write && (access_address == ADDRESS_UNCORRECTABLE_COUNT);
diff --git a/rtl/dir_scrub.sv b/rtl/dir_scrub.sv
new file mode 100644
index 0000000..fba4b48
--- /dev/null
+++ b/rtl/dir_scrub.sv
@@ -0,0 +1,195 @@
+// ----------------------------------------------------------------------------
+// dir_scrub.sv  Background scrubber: walk, interval and logs
+// ----------------------------------------------------------------------------
+
+module dir_scrub
+  import dir_pkg::*;
+(
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic                 init_done,
+
+  // Register access, already decoded to the scrubber's addresses
+  input  logic                 register_write,
+  input  logic [2:0]           register_address,
+  input  logic [31:0]          register_write_data,
+  output logic [31:0]          register_read_data,
+
+  // MATCH
+  output logic                 scrub_valid,
+  output logic [SET_WIDTH-1:0] scrub_set,
+  output logic [2:0]           scrub_way,
+  input  logic                 scrub_taken,
+
+  // Result, one cycle after DECIDE
+  input  logic                 result_valid,
+  input  logic                 result_repeat,
+  input  logic [2:0]           result_next_way,
+  input  logic                 result_corrected,
+  input  logic                 result_uncorrectable,
+  input  logic [2:0]           result_log_way
+);
+
+  // Register map, offsets from 0x10
+  localparam logic [2:0]  OFFSET_CONTROL              = 3'd0;
+  localparam logic [2:0]  OFFSET_INTERVAL             = 3'd1;
+  localparam logic [2:0]  OFFSET_STATUS               = 3'd2;
+  localparam logic [2:0]  OFFSET_CORRECTED_COUNT      = 3'd3;
+  localparam logic [2:0]  OFFSET_UNCORRECTABLE_COUNT  = 3'd4;
+  localparam logic [2:0]  OFFSET_PASS_COUNT           = 3'd5;
+  localparam logic [2:0]  OFFSET_LAST_CORRECTED       = 3'd6;
+  localparam logic [2:0]  OFFSET_LAST_UNCORRECTABLE   = 3'd7;
+
+  localparam logic [23:0] INTERVAL_RESET              = 24'h001000;
+  localparam logic [15:0] COUNT_LIMIT                 = 16'hFFFF;
+
+  logic        enable;
+  logic        enable_next;
+  logic [23:0] interval;
+  logic [23:0] wait_count;
+  logic        waiting;
+  logic        waiting_next;
+  logic        in_flight;
+  logic        pass_end;
+  logic [2:0]  count_clear;
+  logic [2:0]  count_step;
+  logic [15:0] event_count [3];
+  logic [11:0] last_corrected;
+  logic [11:0] last_uncorrectable;
+
+  // Configuration
+  assign enable_next = register_write && register_address == OFFSET_CONTROL ? register_write_data[0] : enable;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable   <= 1'b0;
+      interval <= INTERVAL_RESET;
+    end else begin
+      enable <= enable_next;
+      if (register_write && register_address == OFFSET_INTERVAL) begin
+        interval <= register_write_data[23:0];
+      end
+    end
+  end
+
+  // Interval and issue. The count starts again from the result of each
+  // scrub, so at most one scrub is in the pipeline.
+  always_comb begin
+    waiting_next = waiting;
+    if (!enable) begin
+      waiting_next = 1'b0;
+    end else if (!result_valid && init_done && !waiting && !in_flight && wait_count == 24'd0) begin
+      waiting_next = 1'b1;
+    end
+    if (scrub_taken) begin
+      waiting_next = 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_count <= INTERVAL_RESET;
+      waiting    <= 1'b0;
+      in_flight  <= 1'b0;
+    end else begin
+      waiting <= waiting_next;
+      if (!enable || result_valid) begin
+        wait_count <= interval;
+      end else if (init_done && !waiting && !in_flight && wait_count != 24'd0) begin
+        wait_count <= wait_count - 24'd1;
+      end
+
+      if (scrub_taken) begin
+        in_flight <= 1'b1;
+      end
+      if (result_valid) begin
+        in_flight <= 1'b0;
+      end
+    end
+  end
+
+  // The request to MATCH comes from a register of its own, loaded with the
+  // next enable and waiting, so that the wire from the scrubber's channel
+  // can lie ahead of a register (path report of run grt-revb-r4).
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scrub_valid <= 1'b0;
+    end else begin
+      scrub_valid <= enable_next && waiting_next;
+    end
+  end
+
+  // Walk over the sets
+  assign pass_end = result_valid && !result_repeat && scrub_set == 8'hFF;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scrub_set <= '0;
+      scrub_way <= '0;
+    end else if (result_valid) begin
+      scrub_way <= result_repeat ? result_next_way : 3'd0;
+      if (!result_repeat) begin
+        scrub_set <= scrub_set + 8'd1;
+      end
+    end
+  end
+
+  // Counters
+  assign count_clear[0] = register_write && register_address == OFFSET_CORRECTED_COUNT;
+  assign count_clear[1] = register_write && register_address == OFFSET_UNCORRECTABLE_COUNT;
+  assign count_clear[2] = register_write && register_address == OFFSET_PASS_COUNT;
+  assign count_step[0]  = result_valid && result_corrected;
+  assign count_step[1]  = result_valid && result_uncorrectable;
+  assign count_step[2]  = pass_end;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int index = 0; index < 3; index++) begin
+        event_count[index] <= 16'd0;
+      end
+    end else begin
+      for (int index = 0; index < 3; index++) begin
+        if (count_clear[index]) begin
+          event_count[index] <= {15'd0, count_step[index]};
+        end else if (count_step[index] && event_count[index] != COUNT_LIMIT) begin
+          event_count[index] <= event_count[index] + 16'd1;
+        end
+      end
+    end
+  end
+
+  // Last error logs
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_corrected     <= 12'd0;
+      last_uncorrectable <= 12'd0;
+    end else begin
+      if (count_step[0]) begin
+        last_corrected <= {1'b1, result_log_way, scrub_set};
+      end else if (register_write && register_address == OFFSET_LAST_CORRECTED) begin
+        last_corrected <= 12'd0;
+      end
+
+      if (count_step[1]) begin
+        last_uncorrectable <= {1'b1, result_log_way, scrub_set};
+      end else if (register_write && register_address == OFFSET_LAST_UNCORRECTABLE) begin
+        last_uncorrectable <= 12'd0;
+      end
+    end
+  end
+
+  // Read
+  always_comb begin
+    case (register_address)
+      OFFSET_CONTROL:             register_read_data = {31'd0, enable};
+      OFFSET_INTERVAL:            register_read_data = {8'd0, interval};
+      OFFSET_STATUS:              register_read_data = {14'd0, in_flight, waiting, 5'd0, scrub_way, scrub_set};
+      OFFSET_CORRECTED_COUNT:     register_read_data = {16'd0, event_count[0]};
+      OFFSET_UNCORRECTABLE_COUNT: register_read_data = {16'd0, event_count[1]};
+      OFFSET_PASS_COUNT:          register_read_data = {16'd0, event_count[2]};
+      OFFSET_LAST_CORRECTED:      register_read_data = {last_corrected[11], 20'd0, last_corrected[10:0]};
+      default:                    register_read_data = {last_uncorrectable[11], 20'd0, last_uncorrectable[10:0]};
+    endcase
+  end
+
+endmodule
diff --git a/rtl/dir_slice.sv b/rtl/dir_slice.sv
index 614c8ff..3bacc12 100644
--- a/rtl/dir_slice.sv
+++ b/rtl/dir_slice.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// dir_slice.sv  Directory slice, Rev A top level
+// dir_slice.sv  Directory slice, Rev B top level
 // ----------------------------------------------------------------------------
 
 module dir_slice
@@ -80,6 +80,7 @@ module dir_slice
   logic [2:0]             match_select;
   logic [ENTRIES-1:0]     line_match;
   logic [ENTRIES-1:0]     hold_match;
+  logic [ENTRIES-1:0]     scrub_hold_match;
   logic [ENTRIES-1:0]     victim;
   logic [ENTRIES-1:0]     hold;
   logic [ENTRIES-1:0]     hold_release;
@@ -136,6 +137,7 @@ module dir_slice
   // Pipeline
   logic                   read_enable;
   logic [SET_WIDTH-1:0]   read_set;
+  logic                   request_read;
   stage_t                 match_item;
   logic                   read_valid;
   logic [LINE_WIDTH-1:0]  read_line;
@@ -168,6 +170,7 @@ module dir_slice
   logic                   victim_valid;
   logic [LINE_WIDTH-1:0]  victim_line;
   logic [2:0]             victim_way;
+  logic                   victim_hold;
   logic                   rehold_valid;
   logic                   set_hold_valid;
   logic [ENTRY_WIDTH-1:0] set_hold_entry;
@@ -266,6 +269,20 @@ module dir_slice
   logic                   inject_corrected;
   logic                   inject_uncorrectable;
 
+  // Scrubber
+  logic                   scrub_write;
+  logic [31:0]            scrub_read_data;
+  logic                   scrub_valid;
+  logic [SET_WIDTH-1:0]   scrub_set;
+  logic [2:0]             scrub_way;
+  logic                   scrub_taken;
+  logic                   scrub_done;
+  logic                   scrub_repeat;
+  logic [2:0]             scrub_next_way;
+  logic                   scrub_corrected;
+  logic                   scrub_uncorrectable;
+  logic [2:0]             scrub_log_way;
+
   // ----------------------------------------------------------------------------
   // Resets and initialization
   // ----------------------------------------------------------------------------
@@ -364,6 +381,11 @@ module dir_slice
     .operation_request   (operation_request),
     .operation_entry     (operation_entry),
     .operation_taken     (operation_taken),
+    .scrub_valid         (scrub_valid),
+    .scrub_set           (scrub_set),
+    .scrub_hold_match    (scrub_hold_match),
+    .scrub_way           (scrub_way),
+    .scrub_taken         (scrub_taken),
     .new_valid           (new_valid),
     .new_request         (new_request),
     .new_taken           (new_taken),
@@ -403,6 +425,7 @@ module dir_slice
     .link_to             (link_to),
     .read_enable         (read_enable),
     .read_set            (read_set),
+    .request_read        (request_read),
     .spares              (spares),
     .mark_valid          (mark_valid),
     .mark_set            (mark_set),
@@ -435,6 +458,8 @@ module dir_slice
     .match_line          (match_line),
     .line_match          (line_match),
     .hold_match          (hold_match),
+    .scrub_set           (scrub_set),
+    .scrub_hold_match    (scrub_hold_match),
     .victim              (victim),
     .hold                (hold),
     .hold_release        (hold_release),
@@ -479,6 +504,7 @@ module dir_slice
     .victim_valid        (victim_valid),
     .victim_line         (victim_line),
     .victim_way          (victim_way),
+    .victim_hold         (victim_hold),
     .acks_valid          (acks_valid),
     .acks_entry          (acks_entry),
     .acks_count          (acks_count),
@@ -608,7 +634,7 @@ module dir_slice
     .check_line          (check_line),
     .read_is_request     (read_is_request),
     .read_line           (read_line),
-    .match_candidate     (read_enable),
+    .match_candidate     (request_read),
     .match_select        (match_select),
     .match_lines         (match_lines),
     .free_high           (free_high),
@@ -633,6 +659,7 @@ module dir_slice
     .victim_valid        (victim_valid),
     .victim_line         (victim_line),
     .victim_way          (victim_way),
+    .victim_hold         (victim_hold),
     .rehold_valid        (rehold_valid),
     .set_hold_valid      (set_hold_valid),
     .set_hold_entry      (set_hold_entry),
@@ -662,7 +689,13 @@ module dir_slice
     .uncorrectable_way   (uncorrectable_way),
     .opcode_error        (opcode_error),
     .opcode_error_entry  (opcode_error_entry),
-    .opcode_error_core   (opcode_error_core)
+    .opcode_error_core   (opcode_error_core),
+    .scrub_done          (scrub_done),
+    .scrub_repeat        (scrub_repeat),
+    .scrub_next_way      (scrub_next_way),
+    .scrub_corrected     (scrub_corrected),
+    .scrub_uncorrectable (scrub_uncorrectable),
+    .scrub_log_way       (scrub_log_way)
   );
 
   // ----------------------------------------------------------------------------
@@ -846,7 +879,33 @@ module dir_slice
     .inject_set           (inject_set),
     .inject_way           (inject_way),
     .inject_mask          (inject_mask),
-    .inject_applied       (|inject_hit)
+    .inject_applied       (|inject_hit),
+    .scrub_write          (scrub_write),
+    .scrub_read_data      (scrub_read_data)
+  );
+
+  // ----------------------------------------------------------------------------
+  // Background scrubber
+  // ----------------------------------------------------------------------------
+
+  dir_scrub u_scrub (
+    .clk                  (clk_mem),
+    .rst_n                (rst_n),
+    .init_done            (init_done),
+    .register_write       (scrub_write),
+    .register_address     (access_address[2:0]),
+    .register_write_data  (access_write_data),
+    .register_read_data   (scrub_read_data),
+    .scrub_valid          (scrub_valid),
+    .scrub_set            (scrub_set),
+    .scrub_way            (scrub_way),
+    .scrub_taken          (scrub_taken),
+    .result_valid         (scrub_done),
+    .result_repeat        (scrub_repeat),
+    .result_next_way      (scrub_next_way),
+    .result_corrected     (scrub_corrected),
+    .result_uncorrectable (scrub_uncorrectable),
+    .result_log_way       (scrub_log_way)
   );
 
   // Scan chains are inserted in the flow
diff --git a/rtl/dir_stages.sv b/rtl/dir_stages.sv
index ae9f558..861885a 100644
--- a/rtl/dir_stages.sv
+++ b/rtl/dir_stages.sv
@@ -34,14 +34,21 @@ module dir_stages
   logic   check_park;
   logic   read_closed;
   logic   check_closed;
+  logic   read_member;
+  logic   check_member;
+  logic   read_spare;
+  logic   check_spare;
+  logic   decide_spare;
 
-  // Requests of a set that DECIDE has just put on hold park when they reach
-  // DECIDE. Those of a set that DECIDE closed in the cycle before take its
-  // new hold, which their match did not see.
-  assign read_park    = mark_valid && read_item.kind == ITEM_REQUEST && read_item.request.line[SET_WIDTH-1:0] == mark_set;
-  assign check_park   = mark_valid && check_item.kind == ITEM_REQUEST && check_item.request.line[SET_WIDTH-1:0] == mark_set;
-  assign read_closed  = closed_valid && read_item.kind == ITEM_REQUEST && read_item.request.line[SET_WIDTH-1:0] == closed_set;
-  assign check_closed = closed_valid && check_item.kind == ITEM_REQUEST && check_item.request.line[SET_WIDTH-1:0] == closed_set;
+  // Requests and scrubs of a set that DECIDE has just put on hold park when
+  // they reach DECIDE. Those of a set that DECIDE closed in the cycle before
+  // take its new hold, which their match did not see.
+  assign read_member  = read_item.kind == ITEM_REQUEST || read_item.kind == ITEM_SCRUB;
+  assign check_member = check_item.kind == ITEM_REQUEST || check_item.kind == ITEM_SCRUB;
+  assign read_park    = mark_valid && read_member && read_item.request.line[SET_WIDTH-1:0] == mark_set;
+  assign check_park   = mark_valid && check_member && check_item.request.line[SET_WIDTH-1:0] == mark_set;
+  assign read_closed  = closed_valid && read_member && read_item.request.line[SET_WIDTH-1:0] == closed_set;
+  assign check_closed = closed_valid && check_member && check_item.request.line[SET_WIDTH-1:0] == closed_set;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -77,10 +84,13 @@ module dir_stages
   assign check_line = check_item.request.line;
 
   // Items that hold a spare busy-line entry, and requests behind DECIDE. A
-  // victim taken at DECIDE leaves the free count one cycle late, so its spare
-  // is counted for that cycle too.
+  // victim or scrub hold taken at DECIDE leaves the free count one cycle
+  // late, so its spare is counted for that cycle too.
   assign read_is_request  = read_valid && read_item.kind == ITEM_REQUEST;
   assign check_is_request = check_valid && check_item.kind == ITEM_REQUEST;
-  assign spares           = 3'(read_is_request) + 3'(check_is_request) + 3'(decide_valid && decide_item.kind == ITEM_REQUEST) + 3'(victim_taken);
+  assign read_spare       = read_valid && read_member;
+  assign check_spare      = check_valid && check_member;
+  assign decide_spare     = decide_valid && (decide_item.kind == ITEM_REQUEST || decide_item.kind == ITEM_SCRUB);
+  assign spares           = 3'(read_spare) + 3'(check_spare) + 3'(decide_spare) + 3'(victim_taken);
 
 endmodule
diff --git a/rtl/files.f b/rtl/files.f
index a075ed8..2ed1b79 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -22,4 +22,5 @@ rtl/dir_out_queue.sv
 rtl/dir_reply.sv
 rtl/dir_recovery.sv
 rtl/dir_error_merge.sv
+rtl/dir_scrub.sv
 rtl/dir_slice.sv
