// ----------------------------------------------------------------------------
// dir_error_merge.sv  Protocol errors merged to one per cycle
// ----------------------------------------------------------------------------

module dir_error_merge
  import dir_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Reply side: codes 1, 2, 3, 5 and 6
  input  logic                   reply_error,
  input  logic [3:0]             reply_error_code,
  input  logic [ENTRY_WIDTH-1:0] reply_error_entry,
  input  logic [2:0]             reply_error_core,

  // DECIDE: code 4
  input  logic                   opcode_error,
  input  logic [ENTRY_WIDTH-1:0] opcode_error_entry,
  input  logic [2:0]             opcode_error_core,

  output logic                   error_event,
  output logic [3:0]             error_code,
  output logic [ENTRY_WIDTH-1:0] error_entry,
  output logic [2:0]             error_core
);

  typedef struct packed {
    logic [3:0]             code;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [2:0]             core;
  } error_t;

  error_t reply_item;
  error_t opcode_item;
  error_t waiting;
  logic   waiting_valid;
  error_t emitted;
  logic   emit;
  logic   keep_valid;
  error_t kept;

  assign reply_item  = '{code: reply_error_code, entry: reply_error_entry, core: reply_error_core};
  assign opcode_item = '{code: ERROR_RESERVED_OPCODE, entry: opcode_error_entry, core: opcode_error_core};

  // Oldest first: the waiting error, then the reply, then DECIDE. One error
  // waits; a third error in one cycle is lost, which needs two error
  // sources firing in consecutive cycles.
  always_comb begin
    emit       = waiting_valid || reply_error || opcode_error;
    emitted    = opcode_item;
    keep_valid = 1'b0;
    kept       = opcode_item;
    if (waiting_valid) begin
      emitted    = waiting;
      keep_valid = reply_error || opcode_error;
      kept       = reply_error ? reply_item : opcode_item;
    end else if (reply_error) begin
      emitted    = reply_item;
      keep_valid = opcode_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      error_event   <= 1'b0;
    end else begin
      waiting_valid <= keep_valid;
      error_event   <= emit;
    end
  end

  always_ff @(posedge clk) begin
    waiting     <= kept;
    error_code  <= emitted.code;
    error_entry <= emitted.entry;
    error_core  <= emitted.core;
  end

endmodule
