// ----------------------------------------------------------------------------
// activity_dump.sv  Workload switching activity of a netlist as SAIF
// ----------------------------------------------------------------------------

// A second top beside the testbench, so that the bench stays as it is. The
// file is written when the bench ends the run.
module activity_dump;

  string path;

  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, dir_slice_tb.dut);
  end

endmodule
