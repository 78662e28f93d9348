// ----------------------------------------------------------------------------
// scan_tb.sv  Shift of random patterns through every scan chain, and a capture
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS       = 8;
  localparam int  MAX_SHIFTS   = 8192;
  localparam real SHIFT_PERIOD = 40.0;
  // The ring clock runs at the shift rate but a quarter period late, since it
  // is asynchronous to clk_mem and no chain may depend on their phase.
  localparam real RING_OFFSET  = 10.0;

  // Ports
  logic        clk_mem;
  logic        rst_mem_n;
  logic        l2_req_valid;
  logic [63:0] l2_req_data;
  logic        l2_req_ready;
  logic        l2_grant_valid;
  logic [47:0] l2_grant_data;
  logic        l2_grant_ready;
  logic        net_probe_valid;
  logic [47:0] net_probe_data;
  logic        net_probe_ready;
  logic        net_reply_valid;
  logic [31:0] net_reply_data;
  logic        net_reply_ready;
  logic        clk_ring;
  logic        rst_ring_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dir_slice dut (
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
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
    .rst_ring_n      (rst_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chains as traced from the netlist
  int          length [CHAINS];
  bit          on_ring [CHAINS];
  int          shifts;
  int          margin;
  int          seed;
  bit          pattern [CHAINS][MAX_SHIFTS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          finished;

  // Settings
  initial begin
    string clock;
    int    longest;

    if (!$value$plusargs("margin=%d", margin)) $fatal(1, "SCAN SHIFT FAIL no +margin");
    if (!$value$plusargs("seed=%d", seed))     $fatal(1, "SCAN SHIFT FAIL no +seed");
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k]) || length[k] < 1)
        $fatal(1, "SCAN SHIFT FAIL no length for chain %0d", k);
      if (!$value$plusargs($sformatf("chain_clock_%0d=%%s", k), clock))
        $fatal(1, "SCAN SHIFT FAIL no clock for chain %0d", k);
      case (clock)
        "clk_mem":  on_ring[k] = 1'b0;
        "clk_ring": on_ring[k] = 1'b1;
        default:    $fatal(1, "SCAN SHIFT FAIL chain %0d on unknown clock %s", k, clock);
      endcase
      if (length[k] > longest) longest = length[k];
    end
    shifts = longest + margin;
    if (shifts >= MAX_SHIFTS) $fatal(1, "SCAN SHIFT FAIL %0d shifts exceed %0d", shifts, MAX_SHIFTS);

    // Patterns: xorshift32, one seed a chain
    for (int k = 0; k < CHAINS; k++) begin
      int unsigned state;
      state = 32'(seed) ^ (32'h9e37_79b9 * 32'(k + 1));
      for (int i = 0; i < shifts; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k][i] = state[31];
      end
    end
  end

  // Clocks
  initial begin
    clk_mem = 1'b0;
    forever #(SHIFT_PERIOD / 2) clk_mem = ~clk_mem;
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_OFFSET);
    forever #(SHIFT_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Scan mode, resets inactive, functional inputs idle
  initial begin
    rst_mem_n       = 1'b1;
    rst_ring_n      = 1'b1;
    scan_mode       = 1'b1;
    scan_en         = 1'b1;
    scan_in         = 8'd0;
    l2_req_valid    = 1'b0;
    l2_req_data     = 64'd0;
    l2_grant_ready  = 1'b0;
    net_probe_ready = 1'b0;
    net_reply_valid = 1'b0;
    net_reply_data  = 32'd0;
    ring_in_valid   = 1'b0;
    ring_in_data    = 8'd0;
  end

  // After step shifts, a chain of length L shows the bit fed in at step - L.
  // Inputs change and outputs are read at the falling edge of the chain's
  // clock, and the first input is applied before its first rising edge.
  task automatic shift_domain(input bit ring);
    for (int step = 0; step <= shifts; step++) begin
      if (step > 0 && ring)  @(negedge clk_ring);
      if (step > 0 && !ring) @(negedge clk_mem);
      for (int k = 0; k < CHAINS; k++) begin
        if (on_ring[k] != ring) continue;
        if (step >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== pattern[k][step - length[k]]) begin
            if (mismatches[k] < 4)
              $display("chain %0d shift %0d: scan_out %b, expected %b", k, step, scan_out[k], pattern[k][step - length[k]]);
            mismatches[k]++;
          end
        end
        if (step < shifts) scan_in[k] = pattern[k][step];
      end
    end
    if (!ring) mem_shift_edges = mem_edges;
    finished++;
  endtask

  // Clock gates of the clk_mem chains and the flops behind them, written by
  // the chain trace
  `include "gates.svh"

  // Capture: after the shift, flop d of chain k (counted from scan_out)
  // holds the bit fed in at shifts - length + d, moved on by the clk_mem
  // edges that pass while the ring domain ends its shift, which repeat the
  // last bit. One clk_mem edge with scan_en low captures; a flop whose gate's
  // enable is low before that edge must keep its bit, which the shift out
  // then shows at step d.
  int  mem_edges;
  int  mem_shift_edges;
  int  capture_checked;
  int  capture_held_wrong;
  int  capture_closed;
  int  capture_loaded;

  always @(posedge clk_mem) mem_edges++;

  task automatic capture_test();
    bit closed [GATES];
    bit captured [CHAINS][MAX_SHIFTS];
    int longest_mem;
    int extra;
    longest_mem = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!on_ring[k] && length[k] > longest_mem) longest_mem = length[k];
    end
    @(negedge clk_mem);
    extra   = mem_edges - mem_shift_edges;
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 4);
    capture_closed = 0;
    for (int g = 0; g < GATES; g++) begin
      closed[g] = !gate_enable[g];
      if (closed[g]) capture_closed++;
    end
    @(negedge clk_mem);
    scan_en = 1'b1;
    for (int step = 0; step < longest_mem; step++) begin
      if (step > 0) @(negedge clk_mem);
      for (int k = 0; k < CHAINS; k++) begin
        if (!on_ring[k] && step < length[k]) captured[k][step] = scan_out[k];
      end
    end
    capture_checked    = 0;
    capture_held_wrong = 0;
    capture_loaded     = 0;
    for (int i = 0; i < GATED; i++) begin
      int  k;
      int  d;
      bit  loaded;
      k      = gated_chain[i];
      d      = gated_position[i];
      loaded = pattern[k][shifts - length[k] + d + extra < shifts ? shifts - length[k] + d + extra : shifts - 1];
      if (closed[gated_gate[i]]) begin
        capture_checked++;
        if (captured[k][d] !== loaded) begin
          if (capture_held_wrong < 4)
            $display("chain %0d position %0d: gate %0d closed, flop changed from %b to %b", k, d, gated_gate[i],
                     loaded, captured[k][d]);
          capture_held_wrong++;
        end
      end else if (captured[k][d] !== loaded) begin
        capture_loaded++;
      end
    end
  endtask

  initial begin
    int total_compared;
    int total_mismatches;

    #1;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
    capture_test();

    total_compared   = 0;
    total_mismatches = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d  length %5d  %s  compared %5d  mismatches %0d", k, length[k],
               on_ring[k] ? "clk_ring" : "clk_mem ", compared[k], mismatches[k]);
      total_compared   += compared[k];
      total_mismatches += mismatches[k];
    end
    if (finished != 2 || total_compared == 0 || total_mismatches != 0)
      $fatal(1, "SCAN SHIFT FAIL %0d mismatches in %0d bits over %0d shifts", total_mismatches, total_compared, shifts);
    $display("capture: %0d of %0d clock gates closed, %0d flops behind them checked, %0d changed; %0d flops behind open gates changed",
             capture_closed, GATES, capture_checked, capture_held_wrong, capture_loaded);
    if (capture_checked == 0 || capture_held_wrong != 0)
      $fatal(1, "SCAN SHIFT FAIL capture: %0d of %0d flops behind closed clock gates changed", capture_held_wrong,
             capture_checked);
    $display("SCAN SHIFT PASS %0d chains, %0d shifts, %0d bits compared; capture held %0d gated flops", CHAINS, shifts,
             total_compared, capture_checked);
    $finish;
  end

endmodule
