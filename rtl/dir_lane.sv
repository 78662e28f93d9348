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

  // CHECK, and the set that enters CHECK next
  input  logic [SET_WIDTH-1:0]  next_check_set,
  input  logic [TAG_WIDTH-1:0]  check_tag,
  output lane_result_t          result,

  // Writes
  input  update_t               update,
  input  logic                  update_check_set,
  input  logic                  init_active,
  input  logic [SET_WIDTH-1:0]  init_set,
  input  logic                  inject_armed,
  input  logic [SET_WIDTH-1:0]  inject_set,
  input  logic [2:0]            inject_way,
  input  logic [WORD_WIDTH-1:0] inject_mask,
  input  dir_entry_t            inject_flip,
  input  logic                  inject_corrected,
  input  logic                  inject_uncorrectable,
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
  dir_entry_t            write_entry;
  dir_entry_t            stored_entry;
  logic                  recent_valid;
  logic [SET_WIDTH-1:0]  recent_set;
  dir_entry_t            recent_entry         [2];
  logic [1:0]            recent_corrected;
  logic [1:0]            recent_uncorrectable;
  logic                  last_hit;
  logic                  older_hit;
  logic                  forward_now;
  logic                  forward_last;
  logic                  forward_older;
  dir_entry_t            read_entry;
  logic                  read_corrected;
  logic                  read_uncorrectable;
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

  // Writes of the last two cycles, which the RAM read may have missed. Their
  // set compares are made a cycle early against the set entering CHECK.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      last_hit     <= 1'b0;
      older_hit    <= 1'b0;
    end else begin
      recent_valid <= write_now;
      last_hit     <= write_now && write_set == next_check_set;
      older_hit    <= recent_valid && recent_set == next_check_set;
    end
  end

  // Writes bypass the decoder. The encoded part of a write has a zero
  // syndrome, so it decodes to its own entry with the bits and flags that
  // the injection mask alone decodes to, and the recent writes are kept in
  // that decoded form.
  assign write_entry  = init_active ? '0 : update.entry;
  assign stored_entry = inject_hit ? write_entry ^ inject_flip : write_entry;

  always_ff @(posedge clk) begin
    recent_set              <= write_set;
    recent_entry[0]         <= stored_entry;
    recent_corrected[0]     <= inject_hit && inject_corrected;
    recent_uncorrectable[0] <= inject_hit && inject_uncorrectable;
    recent_entry[1]         <= recent_entry[0];
    recent_corrected[1]     <= recent_corrected[0];
    recent_uncorrectable[1] <= recent_uncorrectable[0];
  end

  // Correction of the RAM word
  dir_ecc_decode u_decode (
    .word          (captured),
    .data          (read_entry),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  // Forwarding, newest first
  assign forward_now   = update_write && update_check_set;
  assign forward_last  = last_hit;
  assign forward_older = older_hit;

  always_comb begin
    if (forward_now) begin
      corrected_entry = inject_hit ? update.entry ^ inject_flip : update.entry;
      corrected       = inject_hit && inject_corrected;
      uncorrectable   = inject_hit && inject_uncorrectable;
    end else if (forward_last) begin
      corrected_entry = recent_entry[0];
      corrected       = recent_corrected[0];
      uncorrectable   = recent_uncorrectable[0];
    end else if (forward_older) begin
      corrected_entry = recent_entry[1];
      corrected       = recent_corrected[1];
      uncorrectable   = recent_uncorrectable[1];
    end else begin
      corrected_entry = read_entry;
      corrected       = read_corrected;
      uncorrectable   = read_uncorrectable;
    end
  end

  assign bad_entry = uncorrectable || corrected_entry.state == STATE_UNUSED;

  always_ff @(posedge clk) begin
    result.hit           <= !bad_entry && corrected_entry.state != STATE_INVALID && corrected_entry.tag == check_tag;
    result.corrected     <= corrected && !bad_entry;
    result.uncorrectable <= bad_entry;
    result.entry         <= corrected_entry;
  end

endmodule
