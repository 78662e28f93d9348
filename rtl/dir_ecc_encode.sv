// ----------------------------------------------------------------------------
// dir_ecc_encode.sv  Hsiao SEC-DED check bits for a directory entry
// ----------------------------------------------------------------------------

module dir_ecc_encode (
  input  logic [25:0] data,
  output logic [31:0] word
);

  // Rows of the Hsiao matrix. Data bits 0 to 19 take the twenty weight-3
  // columns and bits 20 to 25 the six weight-5 columns, so every row sums
  // fifteen data bits and the check tree is four XOR levels deep.
  localparam logic [25:0] CHECK0_MASK = 26'h1f003ff;
  localparam logic [25:0] CHECK1_MASK = 26'h2f0fc0f;
  localparam logic [25:0] CHECK2_MASK = 26'h3771c71;
  localparam logic [25:0] CHECK3_MASK = 26'h3bb6592;
  localparam logic [25:0] CHECK4_MASK = 26'h3ddaaa4;
  localparam logic [25:0] CHECK5_MASK = 26'h3eed348;

  logic [5:0] check;

  assign check[0] = ^(data & CHECK0_MASK);
  assign check[1] = ^(data & CHECK1_MASK);
  assign check[2] = ^(data & CHECK2_MASK);
  assign check[3] = ^(data & CHECK3_MASK);
  assign check[4] = ^(data & CHECK4_MASK);
  assign check[5] = ^(data & CHECK5_MASK);

  assign word = {check, data};

endmodule
