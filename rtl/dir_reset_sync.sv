// ----------------------------------------------------------------------------
// dir_reset_sync.sv  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module dir_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test the pin drives the reset tree, so scan controls every flop's reset
  assign rst_n = scan_mode ? rst_pin_n : stage2;

endmodule
