// ----------------------------------------------------------------------------
// dir_ready.sv  L2 request ready register with its late select
// ----------------------------------------------------------------------------

module dir_ready (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic ready_held,
  input  logic ready_pushed,
  output logic ready
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (valid && ready) ? ready_pushed : ready_held;
    end
  end

endmodule
