// ----------------------------------------------------------------------------
// xcheck_tb.sv  No unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT dir_slice
`endif

module xcheck_tb;

  // Resets are held past the specification's minimum of 320 ns, and released
  // apart and off every clock edge.
  localparam real RESET_HOLD    = 400.3;
  localparam real RELEASE_STEP  = 17.1;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  REPORT_LIMIT  = 8;

  int    cycles;
  int    unknowns;
  string first_unknown;

  task automatic unknown(input string name, input string value, input string clock, input int cycle);
    if (unknowns == 0)
      first_unknown = $sformatf("%s = %s at %0.1f ns, %s cycle %0d after release", name, value, $realtime, clock, cycle + SETTLE_CYCLES);
    if (unknowns < REPORT_LIMIT)
      $display("%0.1f ns: %s = %s, %s cycle %0d after release", $realtime, name, value, clock, cycle + SETTLE_CYCLES);
    unknowns++;
  endtask

  `include "ports.svh"

  `XCHECK_DUT dut (.*);

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) $fatal(1, "X CHECK FAIL no +cycles");
    drive_idle();
    run_domains();
    if (unknowns != 0)
      $fatal(1, "X CHECK FAIL %0d unknown samples, first %s", unknowns, first_unknown);
    $display("X CHECK PASS %0d control outputs (%0d bits) known in %s: %s", CONTROL_OUTPUTS, CONTROL_BITS, cycle_summary(), CONTROL_NAMES);
    $finish;
  end

endmodule
