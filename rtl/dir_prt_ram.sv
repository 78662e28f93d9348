// ----------------------------------------------------------------------------
// dir_prt_ram.sv  Pending-request macro, one read or write port
// ----------------------------------------------------------------------------

module dir_prt_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Read enable stays low on a write, which would otherwise be a write-through
  logic write_access;
  logic read_access;

  assign write_access = enable && write_enable;
  assign read_access  = enable && !write_enable;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_access),
    .A_REN       (read_access),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
