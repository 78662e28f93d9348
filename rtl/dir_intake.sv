// ----------------------------------------------------------------------------
// dir_intake.sv  Request skid buffer at the west edge
// ----------------------------------------------------------------------------

module dir_intake
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  init_done,

  // West edge
  input  logic                  l2_req_valid,
  input  logic [63:0]           l2_req_data,
  output logic                  l2_req_ready,

  // MATCH
  input  logic                  replay_next,
  output logic                  new_valid,
  output request_t              new_request,
  output logic [LINE_WIDTH-1:0] stored_line [2],
  output logic [1:0]            stored_select,
  input  logic                  new_taken,
  output logic                  request_accepted
);

  request_t   entry [2];
  request_t   pin_request;
  request_t   head_next [2];
  request_t   head;
  logic       write_pointer;
  logic       read_pointer;
  logic       read_first;
  logic       read_second;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] count_held;
  logic [1:0] count_pushed;
  logic       push;
  logic       ready_held;
  logic       ready_pushed;

  // The registered ready promises room for one request in the next cycle,
  // so it stays high while at most one entry is held after this edge. The
  // L2 valid arrives late, so the count and the ready are prepared for both
  // values of the push and the valid only selects.
  assign push         = l2_req_valid && l2_req_ready;
  assign count_held   = count - 2'(new_taken);
  assign count_pushed = count + 2'd1 - 2'(new_taken);
  assign count_next   = push ? count_pushed : count_held;
  assign ready_held   = init_done && count_held <= 2'd1;
  assign ready_pushed = init_done && count_pushed <= 2'd1;

  // The ready's select is a synthesis unit of its own, so that synthesis
  // cannot fold it into the count, which stands beside MATCH
  dir_ready u_ready (
    .clk          (clk),
    .rst_n        (rst_n),
    .valid        (l2_req_valid),
    .ready_held   (ready_held),
    .ready_pushed (ready_pushed),
    .ready        (l2_req_ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer    <= 1'b0;
      read_pointer     <= 1'b0;
      read_first       <= 1'b1;
      read_second      <= 1'b0;
      count            <= 2'd0;
      request_accepted <= 1'b0;
    end else begin
      write_pointer    <= write_pointer ^ push;
      read_pointer     <= read_pointer ^ new_taken;
      read_first       <= !replay_next && read_pointer == new_taken;
      read_second      <= !replay_next && read_pointer != new_taken;
      count            <= count_next;
      request_accepted <= push;
    end
  end

  // Request fields at the pins
  always_comb begin
    pin_request.opcode = l2_req_data[1:0];
    pin_request.core   = l2_req_data[4:2];
    pin_request.l2_tag = l2_req_data[23:8];
    pin_request.line   = l2_req_data[47:24];
  end

  // Capture flops at the pins; the free entry loads whenever ready is high
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic     entry_clk;
    request_t captured;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (l2_req_ready && write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      captured <= pin_request;
    end

    assign entry[i] = captured;
  end

  assign new_valid = count != 2'd0;

  // MATCH's request is registered: in each cycle the register takes the
  // entry that the read pointer names after this edge, from the pins where
  // that entry loads now, so that it always equals that entry masked by
  // its one-hot select. It is all zeros while a replay holds MATCH, so that
  // MATCH merges the two sources with an OR, and no select stands between
  // the register and MATCH's compares. Both outcomes of MATCH are made
  // ahead, and new_taken, which MATCH decides late, only selects one.
  for (genvar i = 0; i < 2; i++) begin : g_next
    // i = 0: the read pointer stays; i = 1: it moves on
    logic next_entry;

    assign next_entry = read_pointer ^ 1'(i);
    assign head_next[i] = replay_next ? '0 :
                          (l2_req_ready && write_pointer == next_entry) ? pin_request : entry[next_entry];
  end

  always_ff @(posedge clk) begin
    head <= head_next[new_taken];
  end

  assign new_request = head;

  // Both lines and their one-hot selects (the read pointer kept again, so
  // that no decode stands in front of the selects), for DECIDE's compares
  // made ahead of the mux
  assign stored_line[0] = entry[0].line;
  assign stored_line[1] = entry[1].line;
  assign stored_select  = {read_second, read_first};

endmodule
