// ----------------------------------------------------------------------------
// dir_init.sv  Initialization walker over all 256 sets
// ----------------------------------------------------------------------------

module dir_init
  import dir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 init_active,
  output logic [SET_WIDTH-1:0] init_set,
  output logic                 init_done
);

  // Every way writes the set in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set    <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hFF) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

endmodule
