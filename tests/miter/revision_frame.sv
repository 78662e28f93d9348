// ----------------------------------------------------------------------------
// revision_frame.sv  One miter copy, reset at start and ring clock
// ----------------------------------------------------------------------------

module revision_frame (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        l2_req_valid,
  input  logic [63:0] l2_req_data,
  output logic        l2_req_ready,
  output logic        l2_grant_valid,
  output logic [47:0] l2_grant_data,
  input  logic        l2_grant_ready,
  output logic        net_probe_valid,
  output logic [47:0] net_probe_data,
  input  logic        net_probe_ready,
  input  logic        net_reply_valid,
  input  logic [31:0] net_reply_data,
  output logic        net_reply_ready,
  input  logic        ring_tick,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic started = 1'b0;
  logic clk_ring;

  // Both resets are asserted in the first cycle, so that every flop with a
  // reset starts from its reset value whatever the inputs do
  always_ff @(posedge clk_mem) begin
    started <= 1'b1;
  end

  // clk_ring rises with clk_mem in the cycles where ring_tick is high, at
  // most once per clk_mem cycle. Its flops then become enabled clk_mem flops.
  sg13g2_slgcp_1 u_ring_clock (
    .CLK  (clk_mem),
    .GATE (ring_tick),
    .SCE  (1'b0),
    .GCLK (clk_ring)
  );

  `REVISION_TOP u_revision (
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n && started),
    .l2_req_valid    (l2_req_valid),
    .l2_req_data     (l2_req_data),
    .l2_req_ready    (l2_req_ready),
    .l2_grant_valid  (l2_grant_valid),
    .l2_grant_data   (l2_grant_data),
    .l2_grant_ready  (l2_grant_ready),
    .net_probe_valid (net_probe_valid),
    .net_probe_data  (net_probe_data),
    .net_probe_ready (net_probe_ready),
    .net_reply_valid (net_reply_valid),
    .net_reply_data  (net_reply_data),
    .net_reply_ready (net_reply_ready),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n && started),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
