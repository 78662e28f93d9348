// ----------------------------------------------------------------------------
// dir_stages.sv  Item registers of READ, CHECK and DECIDE
// ----------------------------------------------------------------------------

module dir_stages
  import dir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  stage_t               match_item,
  input  logic                 mark_valid,
  input  logic [SET_WIDTH-1:0] mark_set,
  input  logic                 closed_valid,
  input  logic [SET_WIDTH-1:0] closed_set,
  input  logic [ENTRY_WIDTH-1:0] closed_entry,
  input  logic [WAYS-1:0]      check_busy_ways,
  output logic                 read_valid,
  output logic [LINE_WIDTH-1:0] read_line,
  output logic [LINE_WIDTH-1:0] check_line,
  output stage_t               stage_decide,
  output logic [WAYS-1:0]      decide_busy_ways,
  output logic                 read_is_request,
  output logic                 check_is_request,
  input  logic                 victim_taken,
  output logic [2:0]           spares
);

  logic   check_valid;
  logic   decide_valid;
  stage_t read_item;
  stage_t check_item;
  stage_t decide_item;
  logic   read_park;
  logic   check_park;
  logic   read_closed;
  logic   check_closed;

  // Requests of a set that DECIDE has just put on hold park when they reach
  // DECIDE. Those of a set that DECIDE closed in the cycle before take its
  // new hold, which their match did not see.
  assign read_park    = mark_valid && read_item.kind == ITEM_REQUEST && read_item.request.line[SET_WIDTH-1:0] == mark_set;
  assign check_park   = mark_valid && check_item.kind == ITEM_REQUEST && check_item.request.line[SET_WIDTH-1:0] == mark_set;
  assign read_closed  = closed_valid && read_item.kind == ITEM_REQUEST && read_item.request.line[SET_WIDTH-1:0] == closed_set;
  assign check_closed = closed_valid && check_item.kind == ITEM_REQUEST && check_item.request.line[SET_WIDTH-1:0] == closed_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      check_valid  <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid   <= match_item.valid;
      check_valid  <= read_valid;
      decide_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_item              <= match_item;
    check_item             <= read_item;
    check_item.park        <= read_item.park || read_park;
    check_item.hold_hit    <= read_item.hold_hit || read_closed;
    check_item.hold_entry  <= read_closed ? closed_entry : read_item.hold_entry;
    decide_item            <= check_item;
    decide_item.park       <= check_item.park || check_park;
    decide_item.hold_hit   <= check_item.hold_hit || check_closed;
    decide_item.hold_entry <= check_closed ? closed_entry : check_item.hold_entry;
    decide_busy_ways       <= check_busy_ways;
  end

  always_comb begin
    stage_decide       = decide_item;
    stage_decide.valid = decide_valid;
  end

  assign read_line  = read_item.request.line;
  assign check_line = check_item.request.line;

  // Items that hold a spare busy-line entry, and requests behind DECIDE. A
  // victim taken at DECIDE leaves the free count one cycle late, so its spare
  // is counted for that cycle too.
  assign read_is_request  = read_valid && read_item.kind == ITEM_REQUEST;
  assign check_is_request = check_valid && check_item.kind == ITEM_REQUEST;
  assign spares           = 3'(read_is_request) + 3'(check_is_request) + 3'(decide_valid && decide_item.kind == ITEM_REQUEST) + 3'(victim_taken);

endmodule
