// ----------------------------------------------------------------------------
// dir_error_merge.sv  Protocol errors of one cycle for the log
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
  output logic                   error_pair,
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
  error_t logged;

  assign reply_item  = '{code: reply_error_code, entry: reply_error_entry, core: reply_error_core};
  assign opcode_item = '{code: ERROR_RESERVED_OPCODE, entry: opcode_error_entry, core: opcode_error_core};

  // Both errors of one cycle are counted; the reserved opcode is logged.
  assign logged = opcode_error ? opcode_item : reply_item;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_event <= 1'b0;
      error_pair  <= 1'b0;
    end else begin
      error_event <= reply_error || opcode_error;
      error_pair  <= reply_error && opcode_error;
    end
  end

  always_ff @(posedge clk) begin
    error_code  <= logged.code;
    error_entry <= logged.entry;
    error_core  <= logged.core;
  end

endmodule
