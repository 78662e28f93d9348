// ----------------------------------------------------------------------------
// dir_lane.sv  Way lane: RAM, capture, forwarding, correction, compare
// ----------------------------------------------------------------------------

module dir_lane
  import dir_pkg::*;
#(
  parameter logic [2:0] WAY = 3'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Read at MATCH, capture at READ
  input  logic                  read_enable,
  input  logic [SET_WIDTH-1:0]  read_set,
  input  logic                  capture_enable,

  // CHECK
  input  logic [SET_WIDTH-1:0]  check_set,
  input  logic [TAG_WIDTH-1:0]  check_tag,
  output lane_result_t          result,

  // Writes
  input  update_t               update,
  input  logic                  init_active,
  input  logic [SET_WIDTH-1:0]  init_set,
  input  logic                  inject_armed,
  input  logic [SET_WIDTH-1:0]  inject_set,
  input  logic [2:0]            inject_way,
  input  logic [WORD_WIDTH-1:0] inject_mask,
  output logic                  inject_hit
);

  logic [WORD_WIDTH-1:0] read_data;
  logic [WORD_WIDTH-1:0] captured;
  logic                  update_write;
  logic                  write_now;
  logic [SET_WIDTH-1:0]  write_set;
  logic [WORD_WIDTH-1:0] update_encoded;
  logic [WORD_WIDTH-1:0] init_encoded;
  logic [WORD_WIDTH-1:0] update_word;
  logic [WORD_WIDTH-1:0] init_word;
  logic [WORD_WIDTH-1:0] write_word;
  logic                  recent_valid [2];
  logic [SET_WIDTH-1:0]  recent_set   [2];
  logic [WORD_WIDTH-1:0] recent_word  [2];
  logic                  forward_now;
  logic                  forward_last;
  logic                  forward_older;
  logic [WORD_WIDTH-1:0] checked_word;
  dir_entry_t            corrected_entry;
  logic                  corrected;
  logic                  uncorrectable;
  logic                  bad_entry;

  // Write of this way: the update broadcast, or the initialization, which
  // never meets a read
  assign update_write = update.valid && update.way == WAY;
  assign write_now    = init_active || update_write;
  assign write_set    = init_active ? init_set : update.set;

  dir_ecc_encode u_encode (
    .data (update.entry),
    .word (update_encoded)
  );

  dir_ecc_encode u_init_encode (
    .data ('0),
    .word (init_encoded)
  );

  // Error injection on the armed set and way
  assign inject_hit  = write_now && inject_armed && inject_way == WAY && inject_set == write_set;
  assign update_word = inject_hit ? update_encoded ^ inject_mask : update_encoded;
  assign init_word   = inject_hit ? init_encoded ^ inject_mask : init_encoded;
  assign write_word  = init_active ? init_word : update_word;

  dir_way_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_set),
    .read_data     (read_data),
    .write_enable  (write_now),
    .write_address (write_set),
    .write_data    (write_word)
  );

  // Read data captured at the RAM pins
  always_ff @(posedge clk) begin
    if (capture_enable) begin
      captured <= read_data;
    end
  end

  // Writes of the last two cycles, which the RAM read may have missed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
    end else begin
      recent_valid[0] <= write_now;
      recent_valid[1] <= recent_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    recent_set[0]  <= write_set;
    recent_word[0] <= write_word;
    recent_set[1]  <= recent_set[0];
    recent_word[1] <= recent_word[0];
  end

  // Forwarding, newest first
  assign forward_now   = update_write && update.set == check_set;
  assign forward_last  = recent_valid[0] && recent_set[0] == check_set;
  assign forward_older = recent_valid[1] && recent_set[1] == check_set;

  always_comb begin
    if (forward_now) begin
      checked_word = update_word;
    end else if (forward_last) begin
      checked_word = recent_word[0];
    end else if (forward_older) begin
      checked_word = recent_word[1];
    end else begin
      checked_word = captured;
    end
  end

  // Correction and compare
  dir_ecc_decode u_decode (
    .word          (checked_word),
    .data          (corrected_entry),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign bad_entry = uncorrectable || corrected_entry.state == STATE_UNUSED;

  always_ff @(posedge clk) begin
    result.hit           <= !bad_entry && corrected_entry.state != STATE_INVALID && corrected_entry.tag == check_tag;
    result.corrected     <= corrected && !bad_entry;
    result.uncorrectable <= bad_entry;
    result.entry         <= corrected_entry;
  end

endmodule
