// ----------------------------------------------------------------------------
// dir_ecc_decode.sv  Hsiao SEC-DED correction of a directory entry
// ----------------------------------------------------------------------------

module dir_ecc_decode (
  input  logic [31:0] word,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Columns of the encoder's matrix, data bit 25 first. Check bit r has the
  // weight-1 column with bit r set.
  localparam logic [155:0] DATA_COLUMN = {
    6'b111110, 6'b111101, 6'b111011, 6'b110111, 6'b101111, 6'b011111,
    6'b111000, 6'b110100, 6'b101100, 6'b011100, 6'b110010, 6'b101010,
    6'b011010, 6'b100110, 6'b010110, 6'b001110, 6'b110001, 6'b101001,
    6'b011001, 6'b100101, 6'b010101, 6'b001101, 6'b100011, 6'b010011,
    6'b001011, 6'b000111
  };

  // Only the check half of the re-encoded word is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] expected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  syndrome;
  logic        syndrome_odd;

  // Syndrome
  dir_ecc_encode u_check (
    .data (word[25:0]),
    .word (expected)
  );

  assign syndrome     = expected[31:26] ^ word[31:26];
  assign syndrome_odd = ^syndrome;

  // Correction
  always_comb begin
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      data[bit_index] = word[bit_index] ^ (syndrome == DATA_COLUMN[6 * bit_index +: 6]);
    end
  end

  // Every odd syndrome names one of the 32 columns, so an odd syndrome is
  // always a correctable single error and an even nonzero one a double error.
  assign corrected     = syndrome_odd;
  assign uncorrectable = !syndrome_odd && (syndrome != 6'd0);

endmodule
